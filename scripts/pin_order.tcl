# ============================================================================
# pin_order.tcl
# Pin order table of the routed block
# ============================================================================

# openroad -no_init -exit scripts/pin_order.tcl
# ODB names another database than the routed one, PIN_TABLE another table
# than doc/pin_order.rst, and CHECK=1 compares the two instead of writing.

# ============================================================================
# Pins and table
# ============================================================================

# Signal ports with direction, edge, layer, position along the edge in um
# and order along the edge, edge by edge in pin order
proc pin_rows {block} {
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set found {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set name  [$term getName]
        set boxes {}
        foreach pin [$term getBPins] {
            lappend boxes {*}[$pin getBoxes]
        }
        if {![llength $boxes]} {
            error "pin order: $name is not placed"
        }
        set box [lindex $boxes 0]
        set x   [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        set y   [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
        if {[$box yMax] == [$die yMax]} {
            set edge north
            set position $x
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set position $x
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set position $y
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set position $y
        } else {
            error "pin order: $name at ($x, $y) um is not on the die edge"
        }
        lappend found [list $name [string tolower [$term getIoType]] $edge [[$box getTechLayer] getName] $position]
    }

    set rows {}
    foreach edge {north south west east} {
        set order 0
        foreach row [lsort -real -index 4 [lsearch -all -inline -exact -index 2 $found $edge]] {
            lappend rows [linsert $row end [incr order]]
        }
    }
    return $rows
}

# Stops unless ref_out[i] is at the height of ref_in[i], with the bits
# ascending from the south. Returns the bus width.
proc check_reference_bus {rows} {
    set place {}
    foreach row $rows {
        dict set place [lindex $row 0] $row
    }
    set previous ""
    for {set bit 0} {[dict exists $place "ref_in\[$bit\]"] || [dict exists $place "ref_out\[$bit\]"]} {incr bit} {
        foreach name [list "ref_in\[$bit\]" "ref_out\[$bit\]"] {
            if {![dict exists $place $name]} {
                error "pin order: reference bus bit $bit has no $name"
            }
        }
        lassign [dict get $place "ref_in\[$bit\]"] - - west_edge - west_y
        lassign [dict get $place "ref_out\[$bit\]"] - - east_edge - east_y
        if {$west_edge ne "west" || $east_edge ne "east"} {
            error "pin order: ref_in\[$bit\] is on the $west_edge edge and ref_out\[$bit\] on the $east_edge edge"
        }
        if {abs($west_y - $east_y) > 1e-6} {
            error [format "pin order: ref_in\[%d\] at y = %.3f um and ref_out\[%d\] at %.3f um" $bit $west_y $bit $east_y]
        }
        if {$previous ne "" && $west_y <= $previous} {
            error [format "pin order: ref_in\[%d\] at y = %.3f um is not above bit %d at %.3f um" \
                $bit $west_y [expr {$bit - 1}] $previous]
        }
        set previous $west_y
    }
    set listed [llength [lsearch -all -regexp [dict keys $place] {^ref_(in|out)\[}]]
    if {$bit == 0 || $listed != 2 * $bit} {
        error "pin order: reference bus of $bit bits, but $listed ref_in and ref_out pins"
    }
    return $bit
}

# Table rows as written by this script, in the order of the file
proc read_pin_table {file} {
    set rows   {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^``([^`]+)``\s+(input|output|inout)\s+(north|south|west|east)\s+(\S+)\s+(-?[0-9.]+)\s+([0-9]+)\s*$} \
                $line -> name direction edge layer position order]} {
            lappend rows [list $name $direction $edge $layer $position $order]
        }
    }
    close $stream
    return $rows
}

# Differences between the pins of a database and a table, one line each
proc compare_pin_table {rows file} {
    if {![file exists $file]} {
        return [list "$file not found"]
    }
    set table [read_pin_table $file]
    set differences {}
    set listed {}
    foreach row $table {
        set name [lindex $row 0]
        if {[dict exists $listed $name]} {
            lappend differences "$name listed twice"
        }
        dict set listed $name $row
    }

    set present {}
    foreach row $rows {
        lassign $row name direction edge layer position order
        dict set present $name 1
        if {![dict exists $listed $name]} {
            lappend differences "$name missing from the table"
            continue
        }
        lassign [dict get $listed $name] - listed_direction listed_edge listed_layer listed_position listed_order
        if {$direction ne $listed_direction} {
            lappend differences "$name is an $direction, the table has $listed_direction"
        }
        if {$edge ne $listed_edge} {
            lappend differences "$name is on the $edge edge, the table has $listed_edge"
        }
        if {$layer ne $listed_layer} {
            lappend differences "$name is on $layer, the table has $listed_layer"
        }
        if {abs($position - $listed_position) > 0.001 + 1e-9} {
            lappend differences [format "%s is at %.3f um, the table has %.3f um" $name $position $listed_position]
        }
        if {$order != $listed_order} {
            lappend differences "$name is pin $order of the $edge edge, the table has $listed_order"
        }
    }
    foreach name [dict keys $listed] {
        if {![dict exists $present $name]} {
            lappend differences "$name is in the table but not in the database"
        }
    }

    # Rows moved within the file change no pin, so the sequence is checked
    # on its own.
    if {![llength $differences]} {
        set index 0
        foreach row $rows entry $table {
            incr index
            if {[lindex $row 0] ne [lindex $entry 0]} {
                lappend differences "row $index of the table is [lindex $entry 0], in pin order it is [lindex $row 0]"
                break
            }
        }
    }
    return $differences
}

# check_floorplan.tcl sources this file for its procs alone.
if {[info exists ::pin_order_procs]} {
    return
}

# ============================================================================
# Database
# ============================================================================

set ::env(BLOCK) [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "blackbuck_md"}]
source flow/lib/init.tcl

set odb   [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pin_order.rst"}]
read_db $odb
set block [ord::get_db_block]
set rows  [pin_rows $block]
set bits  [check_reference_bus $rows]
puts "pin order: [llength $rows] signal ports in $odb, reference bus of $bits bits level and ascending"

# ============================================================================
# Check
# ============================================================================

if {[info exists ::env(CHECK)] && $::env(CHECK)} {
    set differences [compare_pin_table $rows $table]
    foreach line [lrange $differences 0 9] {
        puts "pin order: $line"
    }
    if {[llength $differences]} {
        set count [llength $differences]
        puts "pin order: FAIL, $count [expr {$count == 1 ? "difference" : "differences"}] between $odb and $table"
        exit 1
    }
    puts "pin order: PASS, $odb matches $table"
    exit 0
}

# ============================================================================
# Edges
# ============================================================================

set die      [$block getDieArea]
set dbu      [$block getDbUnitsPerMicron]
set width    [expr {[$die dx] / double($dbu)}]
set height   [expr {[$die dy] / double($dbu)}]
set database [expr {[file pathtype $odb] eq "relative" ? $odb : [file tail $odb]}]

set lines {}
lappend lines \
    ".. ===========================================================================" \
    ".. pin_order.rst" \
    ".. Pin order, generated by scripts/pin_order.tcl, not edited by hand" \
    ".. ===========================================================================" \
    "" \
    "======================" \
    "Blackbuck-MD pin order" \
    "======================" \
    "" \
    "This document is generated by ``scripts/pin_order.tcl`` from the routed" \
    "database ``$database`` and must not be edited by hand. It gives the position" \
    "of every signal port of Blackbuck-MD on the die of [format {%.3f x %.3f} $width $height] um," \
    "whose origin is the south-west corner. ``CHECK=1`` compares a database" \
    "with this table." \
    "" \
    "1. Edges" \
    "========" \
    "" \
    "The pins of each edge are summarized in the following table. Positions" \
    "are those of the pin centres, x on the north and south edges and y on the" \
    "west and east edges. Order counts from 1 at the west end of the north and" \
    "south edges and at the south end of the west and east edges." \
    "" \
    "=====  ======  =====  =========  =========  ==============" \
    "Edge   Layers  Pins   From (um)  To (um)    Order" \
    "=====  ======  =====  =========  =========  =============="
foreach edge {north south west east} {
    set members [lsearch -all -inline -exact -index 2 $rows $edge]
    set layers  [lsort -unique [lmap row $members {lindex $row 3}]]
    set along   [expr {$edge in {north south} ? "west to east" : "south to north"}]
    lappend lines [format "%-5s  %-6s  %5d  %9.3f  %9.3f  %s" [string totitle $edge] [join $layers ,] \
        [llength $members] [lindex $members 0 4] [lindex $members end 4] $along]
}
lappend lines "=====  ======  =====  =========  =========  ==============" ""

lappend lines \
    "The reference bus has $bits bits. ``ref_out\[i\]`` is at the height of" \
    "``ref_in\[i\]``, and the bits ascend from the south, which the script checks" \
    "before it writes this document." \
    ""

# ============================================================================
# Ports
# ============================================================================

set name_width 4
foreach row $rows {
    set name_width [expr {max($name_width, [string length [lindex $row 0]] + 4)}]
}
set rule [format "%s  =========  =====  =====  =============  =====" [string repeat = $name_width]]

lappend lines \
    "2. Ports" \
    "========" \
    "" \
    "Every signal port is listed in the following table, edge by edge in pin" \
    "order. The direction is that of the block." \
    "" \
    $rule \
    [format "%-*s  %-9s  %-5s  %-5s  %-13s  %s" $name_width Port Direction Edge Layer "Position (um)" Order] \
    $rule
foreach row $rows {
    lassign $row name direction edge layer position order
    lappend lines [format "%-*s  %-9s  %-5s  %-5s  %13.3f  %5d" $name_width "``$name``" $direction $edge $layer $position $order]
}
lappend lines $rule

set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts "pin order: [llength $rows] ports written to $table"
