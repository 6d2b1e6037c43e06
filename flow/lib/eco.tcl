# ============================================================================
# eco.tcl
# ECO stage: in-place repair on extracted parasitics
# ============================================================================

source flow/lib/init.tcl
set start [clock milliseconds]

# The first pass repairs the routed database. A swap leaves its nets timed
# with estimated parasitics for the rest of the session, which hid a setup
# miss of 17.6 ps at SS in run route 5, so each later pass starts afresh
# from the swaps of the pass before and the extracted parasitics.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 0}]
source flow/lib/swaps.tcl
load_stage route {SS FF}
set block [ord::get_db_block]
rename_nets_like_instances $block
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [$inst getMaster]
}
set swap_file $build/reports/eco_swaps.txt
if {$eco_pass > 0} {
    puts "eco: pass $eco_pass from [apply_swaps $block $swap_file] swaps of the pass before"
}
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
if {$eco_pass == 0} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
}
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
puts "eco: parasitics extracted after [elapsed $start] min"

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find as they are read, so they are read after the
# parasitics. Read before them in run route 15, they timed pred_valid from
# a register 15.9 ps later than sign-off's at FF, and the swap passes met
# hold there by 14.6 ps where sign-off missed it by 1.7 ps.
set ::clock_tree_built 1
read_constraints func
time_crossing_hold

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

# The last step of the stage puts repeaters on the wires of the pins that
# are over the slew limit here, on extracted parasitics and the swaps of
# the passes before (flow/lib/eco_route.tcl). The last pass's list counts.
set stream [open $build/reports/eco_slew_violators.txt w]
puts $stream [join [slew_violators] \n]
close $stream

# ============================================================================
# Repair
# ============================================================================

# The router's memory grows with the share of the die that it has worked
# on, and on a routed database it passed 38 GB a fifth of the way through
# its first pass, so the routed design cannot be routed again on this
# machine. Every repair here keeps each cell's place and layout: only the
# threshold flavour of a cell changes, which the routing does not see.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]]
}

set previous {}
foreach inst [$block getInsts] {
    dict set previous [$inst getName] [$inst getMaster]
}

# A cell swap marks its nets for the global router, which must be set up
# for that, or the swap crashes.
global_route -start_incremental
source flow/$::env(BLOCK)/eco.tcl

# The vt_swap sequence of repair_timing still sized one cell up in run
# route 4. A cell that changed its footprint keeps its old one, in the new
# flavour where the kit has it.
foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]
            || [regsub {_(SL|L|R)$} $master {}] eq [lindex [dict get $before $name] 1]} {
        continue
    }
    set keep [dict get $previous $name]
    if {[regexp {_(SL|L|R)$} $master -> flavour]} {
        set flavoured [[ord::get_db] findMaster [lindex [dict get $before $name] 1]_$flavour]
        if {$flavoured ne "NULL"} {
            set keep $flavoured
        }
    }
    $inst swapMaster $keep
    puts "eco: $name back from $master to [$keep getName]"
}
global_route -end_incremental -allow_congestion
puts "eco: repair after [elapsed $start] min"

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [$inst getLocation] [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $before]} {
    error "eco: [llength $moved] cells added, moved or resized, which would need routing: [lrange $moved 0 4]"
}

report_timing_summary

# The incremental global route of this session drops the detailed wires of
# every net on a swapped cell (865 nets in run route 4), so the swaps are
# written out and applied to the routed database in a session without the
# router (flow/lib/eco_apply.tcl).
set swaps [open $swap_file w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master ne [dict get $original [$inst getName]]} {
        puts $swaps "[$inst getName] [$master getName]"
        incr count
    }
}
close $swaps
puts "eco: $count swaps written after [elapsed $start] min"
