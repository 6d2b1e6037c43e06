# ============================================================================
# swaps.tcl
# ECO stage helpers: flavour swaps onto a database, pins over the slew limit
# ============================================================================

# Verilog has one name space for the nets and instances of a module, so a
# net named like an instance, such as a leaf buffer's or a feed buffer's
# output net of the clock stage, takes a suffix. In a SPEF such a name
# stands twice in the name map, and the timer then reads the net without
# its parasitics: the passes of run route 15 timed the clock tree so, put
# sinks of clkleaf_338 to clkleaf_341 at 213 to 219 ps and slowed their
# cells, and the swapped tree, extracted with unique names, had 95.1 ps
# of skew and its latest sink at 360.1 ps. Every ECO session renames
# before it times.
proc rename_nets_like_instances {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "eco: net $name is named like an instance, and ${name}_net is taken"
        }
        $net rename ${name}_net
        incr renamed
    }
    puts "eco: $renamed nets named like an instance renamed"
    return $renamed
}

# Each swap must keep the cell's footprint, so that the routing stands.
proc apply_swaps {block file} {
    set swaps [open $file]
    set count 0
    while {[gets $swaps line] >= 0} {
        if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
            error "eco: swap line '$line' not read"
        }
        set inst   [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "eco: swap $line names no cell or master"
        }
        set old [[$inst getMaster] getName]
        if {[regsub {_(SL|L|R)$} $old {}] ne [regsub {_(SL|L|R)$} $master_name {}]} {
            error "eco: $name would change its footprint from $old to $master_name"
        }
        $inst swapMaster $master
        incr count
    }
    close $swaps
    return $count
}

# Pins over the slew limit at either corner, read from the checker's
# report. Every line of the report must be read, and the pins found must
# be as many as the checker counts.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line]
                || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "eco: slew report line '$line' not read"
        }
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    set counted [sta::max_slew_violation_count]
    if {$counted != [llength $pins]} {
        error "eco: the slew report names [llength $pins] pins, the checker counts $counted"
    }
    return $pins
}
