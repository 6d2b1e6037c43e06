# ============================================================================
# place.tcl
# Placement stages: global, repair and detailed
# ============================================================================

source flow/lib/init.tcl
source flow/lib/scan.tcl
set stage $::env(STAGE)
set start [clock milliseconds]

proc prepare {from} {
    load_stage $from
    read_constraints func
    set_kit_rc
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
    set_dont_use $::dont_use
}

# ============================================================================
# Global placement
# ============================================================================

if {$stage eq "gplace"} {
    prepare floorplan
    # The padding stays with the global placer: the detailed placer of this
    # OpenROAD build crashes in its group placement once any cell is padded.
    global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

    # Chains follow the placement, so they are stitched now.
    stitch_scan_chains $scan_chains
    check_constraints

    estimate_parasitics -placement
    report_worst_slack -max
    save_stage gplace
}

# ============================================================================
# Repair
# ============================================================================

if {$stage eq "resize"} {
    prepare gplace

    # Synthesis maps every constant to one tie cell, so each load gets a
    # tie cell of its own beside it.
    foreach tie [list $::tie_low $::tie_high] {
        lassign $tie cell port
        set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
        repair_tie_fanout -separation 0.5 $library/$cell/$port
    }

    estimate_parasitics -placement
    set_max_fanout $::max_fanout [current_design]
    repair_design
    repair_timing -setup -setup_margin $::setup_margin -max_utilization $::max_utilization
    report_worst_slack -max
    report_tns
    save_stage resize
}

# ============================================================================
# Detailed placement
# ============================================================================

if {$stage eq "place"} {
    prepare resize
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    save_stage place
}

puts "$stage: done in [elapsed $start] min"
