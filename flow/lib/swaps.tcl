# ============================================================================
# swaps.tcl
# ECO stage helpers: flavour swaps onto a database, pins over the slew limit
# ============================================================================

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
