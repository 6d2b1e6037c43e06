# ============================================================================
# views.tcl
# Hand-off views of the final database
# ============================================================================

source flow/lib/init.tcl

set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

read_libraries $corner
read_db $build/final.odb

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so the SPEF serves both corners.
set spef $views/$design.spef
if {$corner eq "SS"} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ============================================================================
# Timing model
# ============================================================================

# The clock ports' driving cell would be counted into every arc of the
# model, so the model is written from a copy of the functional constraints
# without it. The chip's own tree drives the clock pins.
set source [open constraints/$design.func.sdc]
set text   [read $source]
close $source
set lines  [lsearch -all -inline -not -regexp [split $text \n] {set_driving_cell .*\$clock_ports}]
set copy   $views/$design.views.sdc
set sink   [open $copy w]
puts $sink [join $lines \n]
close $sink

set ::clock_tree_built 1
read_sdc $copy
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: timing model at $corner written"

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
    foreach mode {func shift} {
        file copy -force constraints/$design.$mode.sdc $views/$design.$mode.sdc
    }
    puts "views: abstract, netlist and constraints written"
}
