# ============================================================================
# blackbuck_md.func.sdc
# Functional mode constraints, times in ps and loads in fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 909   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set clock_ports [get_ports {clk pclk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's SRAM views are typical only, so they carry a wider derate.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late  1.10 $srams

# ============================================================================
# Core clock interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# North: prediction, vectors and direct requests. dreq_ready, like dec_ready
# on the south edge, drives its output registers' load enable and clock gate
# directly, so its budget ends at the gate's enable check.
set north_in  [get_ports {pred_data* pred_tag* pred_valid mv_data* mv_valid dreq_ready}]
set north_out [get_ports {pred_ready mv_ready dreq_data* dreq_valid}]
set_input_delay  {*}$core -max 364 $north_in
set_input_delay  {*}$core -min 0   $north_in
set_output_delay {*}$core -max 364 $north_out
set_output_delay {*}$core -min 0   $north_out

# South: decisions
set_input_delay  {*}$core -max 410 [get_ports dec_ready]
set_input_delay  {*}$core -min 0   [get_ports dec_ready]
set_output_delay {*}$core -max 410 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core -min 0   [get_ports {dec_data* dec_valid}]

# South: colocated motion
set_input_delay  {*}$core -max 455 [get_ports {col_data* col_valid}]
set_input_delay  {*}$core -min 0   [get_ports {col_data* col_valid}]
set_output_delay {*}$core -max 455 [get_ports col_ready]
set_output_delay {*}$core -min 0   [get_ports col_ready]

# West and east: reference bus
set_input_delay  {*}$core -max 500 [get_ports ref_in*]
set_input_delay  {*}$core -min 0   [get_ports ref_in*]
set_output_delay {*}$core -max 500 [get_ports ref_out*]
set_output_delay {*}$core -min 0   [get_ports ref_out*]

# Scan ports, 40% of the period
set_input_delay  {*}$core -max 364 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 364 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ============================================================================
# APB clock interface
# ============================================================================

set apb [at_mean_arrival pclk]
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset reaches only reset synchronizers, which assert at once and
# release two edges later. One period of the receiving clock bounds the
# release, and hold has no meaning for an asynchronous input.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The APB request and acknowledgement cross through two-flop synchronizers,
# and the address and data they qualify are held stable meanwhile. One clk
# period bounds the skew between each bit and its qualifier, and the
# asynchronous clocks have no hold relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
