# ============================================================================
# route.tcl
# Routing stages: global route with repair, detailed route, fill
# ============================================================================

source flow/lib/init.tcl
set stage $::env(STAGE)
set start [clock milliseconds]

proc prepare {from} {
    load_stage $from {SS FF}
    set ::clock_tree_built 1
    read_constraints func
    set_kit_rc
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
    set_dont_use $::dont_use
}

proc report_timing_summary {} {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}

# New cells of a repair are placed, and their nets routed again by
# incremental global route
proc place_repairs {report} {
    global_route -start_incremental
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            dict set members [$inst getName] 1
        }
    }
    join_fences

    # A new cell joins a strip's fence only where repair put it inside the
    # strip. Pulled in from afar, a repeater of the bus left its wire
    # unbuffered, and the detailed placer then spread the whole east strip
    # along the edge (37 um a cell, run route 3 before this rule).
    foreach inst [[ord::get_db_block] getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [dict exists $members [$inst getName]]} {
            continue
        }
        set region [lindex [[$group getRegion] getBoundaries] 0]
        lassign [$inst getLocation] x y
        if {$x < [$region xMin] || $x >= [$region xMax]} {
            $group removeInst $inst
        }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $report
}

# ============================================================================
# Global route
# ============================================================================

if {$stage eq "groute"} {
    prepare clock
    file mkdir $build/reports
    foreach {layer adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set congestion $build/reports/congestion.rpt
    # The last overflow is left to the detailed router, since each further
    # congestion iteration takes minutes at this size.
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
        -congestion_report_file $congestion -verbose
    estimate_parasitics -global_routing
    report_timing_summary

    # Repair with routed parasitics, then route the changed nets again
    set_max_fanout $max_fanout [current_design]
    repair_design -slew_margin $route_slew_margin
    repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
    unset_case_analysis [get_ports scan_en]
    time_crossing_hold
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_cap
    set_dont_use $hold_cells
    set_case_analysis 0 [get_ports scan_en]

    place_repairs $build/reports/congestion_repair.rpt

    # Repair splits a net over the fanout limit with the smallest buffer,
    # and the new net's route can come out longer than repair estimated.
    # In run route 15 the final global routes left 32 pins over the slew
    # limit, 30 of them clock-gate enables (333.1 ps at worst), and the
    # routed database had 100. So the slew is repaired once more on the
    # global routes of the repaired design.
    estimate_parasitics -global_routing
    puts "groute: [sta::max_slew_violation_count] pins over the slew limit after repair"
    repair_design -slew_margin $route_slew_margin
    place_repairs $build/reports/congestion_slew.rpt
    check_placement -verbose

    # The kit's technology LEF states no antenna rules, so this finds
    # nothing and the stage records it.
    check_antennas

    estimate_parasitics -global_routing
    puts "groute: [sta::max_slew_violation_count] pins over the slew limit after the second repair"
    report_timing_summary
    save_stage groute
}

# ============================================================================
# Detailed route
# ============================================================================

if {$stage eq "route"} {
    prepare groute
    set_thread_count $route_threads
    detailed_route \
        -output_drc  $build/reports/route_drc.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
    check_antennas
    save_stage route
}

# ============================================================================
# Fill and final database
# ============================================================================

# Filler cells carry only the rails, so they go in after routing. Decap
# cells are left out, because their M1 can break spacing to routed wires.
if {$stage eq "final"} {
    prepare eco
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage final
    write_def $build/final.def
    write_verilog $build/final.v
}

puts "$stage: done in [elapsed $start] min"
