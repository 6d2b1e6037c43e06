# ============================================================================
# eco_apply.tcl
# Applies the ECO stage's swaps to the routed database
# ============================================================================

source flow/lib/init.tcl
source flow/lib/swaps.tcl
set start [clock milliseconds]

read_lefs
read_db $build/route.odb
set block [ord::get_db_block]

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set unrouted [unrouted_nets $block]

set count [apply_swaps $block $build/reports/eco_swaps.txt]

rename_nets_like_instances $block

if {[unrouted_nets $block] != $unrouted} {
    error "eco: the swaps left [expr {[unrouted_nets $block] - $unrouted}] more nets without wires"
}
save_stage eco
puts "eco: $count swaps applied, every routed net kept its wires, in [elapsed $start] min"
