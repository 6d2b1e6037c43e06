# ============================================================================
# report.tcl
# Placed timing at the slow corner, areas and cell counts
# ============================================================================

source flow/lib/init.tcl

load_stage place
read_constraints func
set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

file mkdir $build/reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cells and areas
# ============================================================================

set counts {cells 0 taps 0 macros 0 flops 0 scan 0 L 0 R 0 SL 0}
set areas  {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } else {
        set kind cells
        regexp {_ASAP7_75t_(\w+)$} $name -> flavour
        dict incr counts $flavour
        if {[string match SDF* $name]} {
            dict incr counts scan
        }
        if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
            dict incr counts flops
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

sta::redirect_file_begin $build/reports/place.txt
puts [format "die          %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "core         %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "cells        %d, %.1f um2" [dict get $counts cells] [dict get $areas cells]]
puts [format "taps         %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
puts [format "macros       %d, %.1f um2" [dict get $counts macros] [dict get $areas macros]]
puts [format "utilization  %.2f %%" [expr {100.0 * $used / $core_area}]]
puts [format "flops        %d, %d of them scan" [dict get $counts flops] [dict get $counts scan]]
foreach flavour {L R SL} {
    puts [format "%-12s %d, %.1f %%" ${flavour}VT [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / [dict get $counts cells]}]]
}

# ============================================================================
# Timing at the slow corner
# ============================================================================

puts ""
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts ""
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
