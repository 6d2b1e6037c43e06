# ============================================================================
# scan_netlist.tcl
# Flat netlist of a flow database for the shift simulation
# ============================================================================

# openroad -no_init -exit scripts/scan_netlist.tcl, with BLOCK, SCAN_ODB and
# SCAN_NETLIST set
source flow/lib/init.tcl
set_thread_count 4
read_libraries SS
read_db $::env(SCAN_ODB)

# Taps, end caps and fillers have no signal pin and no model, so they are
# left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: netlist of [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical masters left out"
