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

# The model writer gives the cell the area of its instances, but a
# floorplan reads a block's area as its outline, so the die area replaces it.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set dbu     [$block getDbUnitsPerMicron]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
set file    [open $views/${design}_$corner.lib]
set text    [read $file]
close $file
if {![regexp -indices {\ycell\s*\(} $text cell]
        || ![regexp -indices -start [lindex $cell 1] {\yarea\s*:\s*([0-9.eE+-]+)} $text -> value]} {
    error "views: no cell area in ${design}_$corner.lib"
}
set text [string replace $text {*}$value $outline]
set file [open $views/${design}_$corner.lib w]
puts -nonewline $file $text
close $file
puts "views: cell area of the $corner model set to the outline, $outline um2"

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The writer also obstructs the threshold implant layers, which no
    # router reads, so the abstract keeps obstructions on routing and cut
    # layers only.
    set tech   [ord::get_db_tech]
    set file   [open $views/$design.lef]
    set lines  [split [read $file] \n]
    close $file
    set kept   {}
    set inside 0
    set skip   0
    set layers {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
            set skip   0
        } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                error "views: obstruction on unknown layer $name"
            }
            set skip [expr {[$layer getType] ni {ROUTING CUT}}]
            if {$skip} {
                lappend layers $name
            }
        }
        if {!($inside && $skip)} {
            lappend kept $line
        }
    }
    set file [open $views/$design.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "views: obstructions on [join $layers {, }] left out of the abstract"
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
    puts "views: abstract and netlist written"
}
