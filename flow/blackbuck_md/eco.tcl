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
proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "${from}\$" $name $to slower]} {
            return [[ord::get_db] findMaster $slower]
        }
    }
    return NULL
}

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
        foreach inst $cells {
            if {[get_property [get_pins $endpoint] slack_min] >= $eco_hold_margin} {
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
    lappend registers [sta::sta_to_db_inst [[[$path_end vertex] pin] instance]]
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
