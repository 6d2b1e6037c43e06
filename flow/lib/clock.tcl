# ============================================================================
# clock.tcl
# Clock tree stage, then setup and hold repair
# ============================================================================

source flow/lib/init.tcl
set start [clock milliseconds]

load_stage place {SS FF}
read_constraints func
set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use
estimate_parasitics -placement

# ============================================================================
# Trees
# ============================================================================

source flow/$::env(BLOCK)/clock.tcl
puts "clock: trees built after [elapsed $start] min"

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again over the propagated tree.
set ::clock_tree_built 1
read_constraints func

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
puts "clock: setup repair after [elapsed $start] min"

# Hold repair also sees the shift paths: with the scan enable free, every
# chain link from Q to SI is timed against the same edge.
unset_case_analysis [get_ports scan_en]
time_crossing_hold
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_cap
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
puts "clock: hold repair after [elapsed $start] min"

join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
save_stage clock
puts "clock: done in [elapsed $start] min"
