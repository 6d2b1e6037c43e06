# ============================================================================
# eco.tcl
# In-place repairs of Blackbuck-MD on the routed database
# ============================================================================

# Sign-off read one endpoint of release 1.2's first ECO stage 5.5 ps worse
# than the stage's own timing, which had met its margin of 5 ps.
set eco_setup_margin 10
set eco_hold_margin  3
set eco_hold_passes  3
# Wires over this slew get repeaters. At the kit's 320 ps, the repeaters of
# four bus nets pushed a fifth, wire21505, to 325 ps.
set eco_slew_limit   304

# The last step of the stage reads the margins alone.
if {[info exists eco_margins_only]} {
    return
}

# ============================================================================
# Clock
# ============================================================================

# Routed, some sinks arrive further ahead of the register mean than the
# clock stage aimed them on placement parasitics. In run route 12 two
# outer-west macros and one outer-east macro were 63 to 68 ps ahead of it,
# and col_ registers 54 ps. The cells of the tree above such a sink take
# slower flavours, which keep their footprints and wires, wherever every
# sink below the cell is early. Hold and setup repair follow, with the scan
# inputs timed too, since a later capture clock costs hold on the chain
# links into its registers.
set eco_clock_skew   72.0
set eco_clock_lead   40.0

proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "${from}\$" $name $to slower]} {
            return [[ord::get_db] findMaster $slower]
        }
    }
    return NULL
}

proc is_clock_cell {inst} {
    return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

proc term_name {pin} {
    return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc sink_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        error "eco: no clock arrival at $name"
    }
    return $value
}

# Sinks of clk: every register and macro clock pin outside the pclk domain
set pclk_cells {}
foreach cell [all_registers -clock pclk -cells] {
    dict set pclk_cells [get_full_name $cell] 1
}
set clock_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set clock_sinks [$inst getName]/clk macro
    } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]] && ![dict exists $pclk_cells [$inst getName]]} {
        dict set clock_sinks [$inst getName]/CLK register
    }
}

proc sinks_below {inst} {
    set found {}
    set net [[clock_output $inst] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set name [term_name $pin]
        if {[dict exists $::clock_sinks $name]} {
            lappend found $name
        } elseif {[is_clock_cell [$pin getInst]] && $pin eq [clock_input [$pin getInst]]} {
            lappend found {*}[sinks_below [$pin getInst]]
        }
    }
    return $found
}

# Each pass takes one step on every cell above an early sink whose sinks
# are all early, and the next pass measures again, because the timer reads
# a swapped cell's nets without their extracted parasitics for the rest
# of the session. A step adds at most eco_clock_step ps at SS, and a chain
# is cut short where its steps could take a sink past the latest register.
set eco_clock_step 25.0
set arrivals {}
set total 0.0
set count 0
dict for {name kind} $clock_sinks {
    set value [sink_arrival $name]
    dict set arrivals $name $value
    if {$kind eq "register"} {
        set total [expr {$total + $value}]
        incr count
    }
}
set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set mean   [expr {$total / $count}]
set need   [expr {max($latest - $eco_clock_skew, $mean - $eco_clock_lead)}]
set early  {}
dict for {name value} $arrivals {
    if {$value < $need} {
        dict set early $name 1
    }
}
puts [format "eco: clock sinks %.1f to %.1f ps, register mean %.1f ps, %d sinks before %.1f ps" \
    [tcl::mathfunc::min {*}$values] $latest $mean [dict size $early] $need]

set slower_cells {}
set stuck {}
dict for {name flag} $early {
    set chain {}
    set inst  [net_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]]
    while {$inst ne "NULL" && [is_clock_cell $inst]} {
        set below [sinks_below $inst]
        set mixed 0
        foreach sink $below {
            if {![dict exists $early $sink]} {
                set mixed 1
                break
            }
        }
        if {$mixed} {
            break
        }
        set room [expr {$latest - 2.0 - [tcl::mathfunc::max {*}[lmap sink $below {dict get $arrivals $sink}]]}]
        if {[slower_master [$inst getMaster]] ne "NULL"} {
            if {([llength $chain] + 1) * $eco_clock_step > $room} {
                break
            }
            lappend chain $inst
        }
        set input [[clock_input $inst] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]]} {
            break
        }
        set inst [net_driver $input]
    }
    if {![llength $chain]} {
        lappend stuck [format "%s %.1f" $name [dict get $arrivals $name]]
    }
    foreach inst $chain {
        dict set slower_cells [$inst getName] $inst
    }
}
if {[llength $stuck]} {
    puts "eco: [llength $stuck] early sinks have no clock cell of their own to slow: [lrange $stuck 0 9]"
}
dict for {name inst} $slower_cells {
    set master [$inst getMaster]
    set below  [sinks_below $inst]
    $inst swapMaster [slower_master $master]
    puts [format "eco: clock cell %s from %s to %s, %d sinks from %.1f ps" $name [$master getName] \
        [[$inst getMaster] getName] [llength $below] \
        [tcl::mathfunc::min {*}[lmap sink $below {dict get $arrivals $sink}]]]
}
puts "eco: [dict size $slower_cells] clock cells one flavour slower"

# ============================================================================
# Setup
# ============================================================================

# Faster flavours only, so that no cell changes its layout
repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap"

# ============================================================================
# Hold
# ============================================================================

# Hold repair would insert buffers. Instead the cells of a failing path
# take the next slower flavour (SLVT to LVT, LVT to RVT), from the endpoint
# back to the launching flop, until the path meets its margin. A swap that
# costs setup anywhere through the cell is undone.

# Worst setup slack over a cell's signal pins, which for a flop covers its
# own data input as well as the paths it launches
proc setup_slack_of {inst} {
    set worst 1e9
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of a path from the endpoint back to the register or port that
# launches it, the endpoint's own cell left out
proc path_cells {path_end} {
    set cells {}
    set pins [[$path_end path] pins]
    set end_inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    foreach pin [lrange $pins 1 end] {
        if {[$pin is_top_level_port]} {
            break
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            break
        }
        if {$inst ne $end_inst && $inst ni $cells} {
            lappend cells $inst
        }
        if {[$master isSequential]} {
            break
        }
    }
    return $cells
}

unset_case_analysis [get_ports scan_en]
set swapped 0
for {set pass 0} {$pass < $eco_hold_passes} {incr pass} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin]
    if {![llength $path_ends]} {
        break
    }

    # A swap updates the timing, which frees the path ends, so the paths
    # are read before the first swap.
    set failing {}
    foreach path_end $path_ends {
        lappend failing [get_full_name [[$path_end vertex] pin]] [path_cells $path_end]
    }
    set changed 0
    foreach {endpoint cells} $failing {
        # An output port such as ref_out can end a hold path too.
        set end_object [get_pins -quiet $endpoint]
        if {![llength $end_object]} {
            set end_object [get_ports $endpoint]
        }
        foreach inst $cells {
            if {[get_property $end_object slack_min] >= $eco_hold_margin} {
                break
            }
            set master [$inst getMaster]
            set slower [slower_master $master]
            if {$slower eq "NULL"} {
                continue
            }
            $inst swapMaster $slower
            if {[setup_slack_of $inst] < $eco_setup_margin} {
                $inst swapMaster $master
            } else {
                incr changed
            }
        }
    }
    incr swapped $changed
    puts "eco: hold pass $pass, [expr {[llength $failing] / 2}] endpoints under $eco_hold_margin ps, $changed cells slower"
    if {!$changed} {
        break
    }
}
puts "eco: $swapped cells swapped to a slower flavour for hold"

# Where no cell of the path has a slower flavour left, the endpoint's own
# register takes the flavour whose hold time suits it best.
proc flavours_of {master} {
    set base  [regsub {_(SL|L|R)$} [$master getName] {}]
    set found {}
    foreach flavour {R L SL} {
        set other [[ord::get_db] findMaster ${base}_$flavour]
        if {$other ne "NULL"} {
            lappend found $other
        }
    }
    return $found
}

proc hold_slack_of {inst} {
    set worst 1e9
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set path_ends [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin]
set registers {}
foreach path_end $path_ends {
    set pin [[$path_end vertex] pin]
    if {[$pin is_top_level_port]} {
        continue
    }
    lappend registers [sta::sta_to_db_inst [$pin instance]]
}
foreach inst [lsort -unique $registers] {
    set first    [$inst getMaster]
    set best     $first
    set best_hold [hold_slack_of $inst]
    foreach master [flavours_of $first] {
        $inst swapMaster $master
        set hold [hold_slack_of $inst]
        if {$hold > $best_hold && [setup_slack_of $inst] >= $eco_setup_margin} {
            set best      $master
            set best_hold $hold
        }
    }
    $inst swapMaster $best
    if {$best ne $first} {
        puts "eco: [$inst getName] from [$first getName] to [$best getName], hold [format %.1f $best_hold] ps"
    }
}
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Slew
# ============================================================================

# A net over the slew limit gets a faster flavour of its driver, which
# drives harder in the same footprint, unless that costs hold.
proc faster_master {master} {
    set name [$master getName]
    foreach {from to} {_R _L _L _SL} {
        if {[regsub "${from}\$" $name $to faster]} {
            return [[ord::get_db] findMaster $faster]
        }
    }
    return NULL
}

proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 2
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return [lsort -unique $drivers]
}

set faster 0
for {set pass 0} {$pass < 2} {incr pass} {
    set drivers [slew_drivers]
    set changed 0
    foreach inst $drivers {
        set master [$inst getMaster]
        set other  [faster_master $master]
        if {$other eq "NULL" || [$master isBlock]} {
            continue
        }
        $inst swapMaster $other
        if {[hold_slack_of $inst] < $eco_hold_margin} {
            $inst swapMaster $master
        } else {
            incr changed
        }
    }
    incr faster $changed
    puts "eco: slew pass $pass, [llength $drivers] drivers of nets over the limit, $changed faster"
    if {!$changed} {
        break
    }
}
puts "eco: $faster drivers swapped to a faster flavour for slew"
