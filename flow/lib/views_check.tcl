# ============================================================================
# views_check.tcl
# Reads the hand-off views back in a fresh session
# ============================================================================

source flow/lib/init.tcl
package require struct::set

set views $build/views
set part  $::env(VIEW_CHECK)

# ============================================================================
# Abstract and timing models
# ============================================================================

if {$part eq "abstract"} {
    read_lef $tech_lef
    read_lef $views/$design.lef
    foreach corner {SS FF} {
        read_liberty $views/${design}_$corner.lib
    }

    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views: $design.lef holds no macro $design"
    }
    set signal 0
    set supply 0
    set layers {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supply
        } else {
            incr signal
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    set dbu [[ord::get_db] getDbuPerMicron]
    puts [format "views: LEF %s, %.3f x %.3f um, %d signal pins, %d supply pins, pin shapes by layer %s" \
        $design [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
        $signal $supply $layers]
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ni {ROUTING CUT}} {
            error "views: $design.lef obstructs [$layer getName], which is no routing or cut layer"
        }
        dict incr obstructions [$layer getName]
    }
    puts "views: LEF obstructions by layer $obstructions"
    set footprint [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]

    foreach corner {SS FF} {
        set cell [get_lib_cells ${design}_$corner/$design]
        if {$cell eq ""} {
            error "views: ${design}_$corner.lib holds no cell $design"
        }
        set pins [llength [get_lib_pins ${design}_$corner/$design/*]]
        set area [get_property $cell area]
        if {abs($area - $footprint) > 0.01} {
            error [format "views: ${design}_$corner.lib gives an area of %.3f um2, the outline is %.3f um2" $area $footprint]
        }
        puts [format "views: Liberty ${design}_$corner, %.3f um2 (the outline), $pins pins" $area]
    }

    # A sample arc, read from the text of the models: the first timing group
    # of dec_valid, whose register launches it from clk
    foreach corner {SS FF} {
        set file [open $views/${design}_$corner.lib]
        set text [read $file]
        close $file
        if {![regexp -indices {pin\s*\(\s*"?dec_valid"?\s*\)} $text at]} {
            error "views: ${design}_$corner.lib has no pin dec_valid"
        }
        set group [string range $text [lindex $at 0] [expr {[lindex $at 0] + 4000}]]
        if {![regexp {related_pin\s*:\s*"?(\w+)"?} $group -> related]
                || ![regexp {timing_type\s*:\s*"?(\w+)"?} $group -> type]
                || ![regexp {cell_rise[^\{]*\{[^\}]*values\s*\(\s*"([^"]*)"} $group -> values]} {
            error "views: the timing group of dec_valid in ${design}_$corner.lib was not read"
        }
        puts "views: $corner arc $related to dec_valid, $type, cell_rise first row $values"
    }
}

# ============================================================================
# Netlist against the cell views and the abstract
# ============================================================================

if {$part eq "netlist"} {
    read_lefs
    read_libraries SS
    read_verilog $views/$design.v
    link_design $design
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    puts "views: netlist $design links, [llength [$block getInsts]] instances, [llength $ports] ports"

    # Every port of the netlist must be a pin of the abstract, and back.
    set file [open $views/$design.lef]
    set pins [lsearch -all -inline -not -regexp [regexp -all -inline -line {^\s*PIN\s+\S+} [read $file]] {VDD|VSS}]
    close $file
    set pins [lmap pin $pins {lindex $pin 1}]
    set missing [llength [struct::set difference $ports $pins]]
    set extra   [llength [struct::set difference $pins $ports]]
    if {$missing || $extra} {
        error "views: $missing netlist ports are no LEF pin, and $extra LEF pins no netlist port"
    }
    puts "views: the [llength $pins] signal pins of $design.lef match the netlist's ports"
}
