# ============================================================================
# views.tcl
# Hand-off views of the final database
# ============================================================================

source flow/lib/init.tcl

set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views  $build/views
file mkdir $views

read_libraries $corner
read_db $build/final.odb

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so the SPEF serves both corners.
set spef $views/$design.spef
if {$corner eq "SS" && $mode eq "func"} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ============================================================================
# Timing model
# ============================================================================

# The clock ports' driving cell would be counted into every arc of the
# model, so the model is written from a copy of the constraints without it.
# The chip's own tree drives the clock pins.
set source [open constraints/$design.$mode.sdc]
set text   [read $source]
close $source
set lines  [lsearch -all -inline -not -regexp [split $text \n] {set_driving_cell .*\$clock_ports}]
set copy   $views/$design.$mode.views.sdc
set sink   [open $copy w]
puts $sink [join $lines \n]
close $sink

set ::clock_tree_built 1
read_sdc $copy

# The handed-off constraints are written back resolved, so that the port
# budgets name their reference register and need no sourced procedure.
if {$corner eq "SS"} {
    write_sdc -digits 3 $views/$design.$mode.sdc
    puts "views: $mode constraints written"
}
if {$mode eq "shift"} {
    exit
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: timing model at $corner written"

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
    puts "views: abstract and netlist written"
}
