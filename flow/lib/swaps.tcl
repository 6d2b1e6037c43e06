# ============================================================================
# swaps.tcl
# Reads the ECO stage's flavour swaps onto a database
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
