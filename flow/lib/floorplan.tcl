# ============================================================================
# floorplan.tcl
# Floorplan stage: netlist, scan swap, outline, taps and grid
# ============================================================================

source flow/lib/init.tcl
source flow/lib/scan.tcl
set start [clock milliseconds]

read_lefs
read_libraries SS
read_verilog $build/synth.v
link_design $design
read_constraints func

# ============================================================================
# Scan flops and port buffers
# ============================================================================

# The swap comes first, so that the outline counts the scan flops' area and
# the scan enable buffer takes the new SE pins.
swap_scan_flops
puts "floorplan: scan swap after [elapsed $start] min"

# buffer_ports leaves out inputs under case analysis, so those get theirs
# by insert_buffer.
buffer_ports -buffer_cell $buffer_cell
foreach port {scan_en test_mode} {
    set net [[ord::get_db_block] findNet $port]
    if {[llength [$net getITerms]] > 0} {
        insert_buffer -buffer_cell $buffer_cell -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# ============================================================================
# Outline, macros, strips and pins
# ============================================================================

source flow/$::env(BLOCK)/floorplan.tcl

check_macros $halo
puts "floorplan: outline, macros and pins after [elapsed $start] min"

# ============================================================================
# Rows and taps
# ============================================================================

# The kit's tap cell is also the end cap of every row segment, so a short row
# beside a macro keeps both its end caps and stays usable.
tapcell \
    -distance        25 \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $halo \
    -halo_width_y    $halo \
    -row_min_width   0

# ============================================================================
# Power grid
# ============================================================================

source flow/lib/pdn.tcl
puts "floorplan: taps and grid after [elapsed $start] min"

check_supplies

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
save_stage floorplan
puts "floorplan: done in [elapsed $start] min"
