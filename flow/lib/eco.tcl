# ============================================================================
# eco.tcl
# ECO stage: repair on extracted parasitics, then reroute
# ============================================================================

source flow/lib/init.tcl
set start [clock milliseconds]

load_stage route {SS FF}
set ::clock_tree_built 1
read_constraints func
set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so both corners read the same
# SPEF, which goes through a file because extraction alone leaves the timer
# without wire delay.
file mkdir $build/reports
set spef $build/reports/eco.spef
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
puts "eco: parasitics extracted after [elapsed $start] min"

proc report_timing_summary {} {
    foreach corner {SS FF} {
        puts "eco: setup and hold at $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance
}
report_timing_summary

# ============================================================================
# Repair
# ============================================================================

# Cells as routed, so that only new, resized and moved cells are
# legalized and rerouted afterwards
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getGroup]]
}

global_route -start_incremental
source flow/$::env(BLOCK)/eco.tcl
puts "eco: repair after [elapsed $start] min"

set block   [ord::get_db_block]
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}

# New cells that serve a strip and lie in it join its fence. Cells as
# routed keep the group they had, and a repair buffer out on the long wire
# to a strip stays where repair put it.
join_fences
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set keep [expr {[lindex [dict get $before $name] 2] eq $group}]
    } else {
        set region [lindex [[$group getRegion] getBoundaries] 0]
        lassign [$inst getLocation] x y
        set keep [expr {$x >= [$region xMin] && $x < [$region xMax]}]
    }
    if {!$keep} {
        $group removeInst $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed
# again from new guides.
set nets {}
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
        }
    }
}
foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
puts "eco: [llength $changed] cells new or changed, [dict size $nets] nets to route again"

# ============================================================================
# Detailed route
# ============================================================================

set_thread_count $route_threads
detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
set_thread_count $threads
save_stage eco

# Timing of the rerouted design, extracted again
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_timing_summary
puts "eco: done in [elapsed $start] min"
