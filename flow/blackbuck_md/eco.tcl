# ============================================================================
# eco.tcl
# Repairs of Blackbuck-MD on the routed database
# ============================================================================

# Margins on slew and capacitance in % of their limits, on slack in ps
set eco_slew_margin   10
set eco_cap_margin    10
set eco_setup_margin  5
set eco_hold_margin   3

# Slew and capacitance first, since the routed wires are longer than the
# estimates that placement repaired against
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization

# Hold at both corners, with the scan enable free as in the clock stage, so
# that the chain links are repaired too
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_cap
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Setup once more, for what the hold buffers took
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
report_timing_summary
