# ============================================================================
# init.tcl
# OpenROAD session setup shared by every stage
# ============================================================================

source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads

proc read_libraries {corner} {
    foreach lib [concat [kit_libs $corner] $::macro_libs] {
        read_liberty $lib
    }
}

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# Timing repair after the clock tree sees both corners, so that hold is
# repaired at the fast one.
proc read_corner_libraries {} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [kit_libs $corner] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {stage {corners SS}} {
    if {$corners eq "SS"} {
        read_libraries SS
    } else {
        read_corner_libraries
    }
    read_db $::build/$stage.odb
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
}

proc set_kit_rc {} {
    source $::kit/setRC.tcl
    # The kit gives M8 and M9 no resistance, so they take its extraction
    # rules' figures.
    set_layer_rc -layer M8 -resistance 8.4e-03
    set_layer_rc -layer M9 -resistance 8.9e-03
    set_wire_rc -clock -layer M5
}

proc elapsed {start} {
    return [format "%.1f" [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# Reads a mode's constraints and stops on any warning, such as a name that
# matches nothing.
proc read_constraints {mode} {
    sta::redirect_string_begin
    read_sdc constraints/$::design.$mode.sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "constraints: constraints/$::design.$mode.sdc does not read cleanly"
    }
}

# In shift mode the tester drives clk and pclk in phase, so the paths
# between them have a hold check there, which the functional constraints
# leave out between the asynchronous clocks. Repair sessions put the check
# back, so that their hold repair covers both modes. Setup keeps the
# functional bound.
proc time_crossing_hold {} {
    foreach {from to} {clk pclk pclk clk} {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Stops on an unconstrained endpoint, an unclocked register, a register with
# several clocks or a combinational loop.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [sta::redirect_string_end]
    if {$messages ne ""} {
        puts [join [lrange [split $messages \n] 0 20] \n]
        error "constraints: check_setup is not clean"
    }
    puts "constraints: check_setup is clean"
}

# Stops on a macro outside the core or off the manufacturing grid, turned by
# a quarter, or within another macro's halo.
proc check_macros {halo} {
    set block  [ord::get_db_block]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    set keep   [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set core   [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY} || [$box xMin] % $grid || [$box yMin] % $grid
                || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] at [$inst getLocation] [$inst getOrient]"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other ne $inst && [$obox xMin] < [$box xMax] + $keep && [$obox xMax] > [$box xMin] - $keep
                    && [$obox yMin] < [$box yMax] + $keep && [$obox yMax] > [$box yMin] - $keep} {
                lappend faults "[$inst getName] within the halo of [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] illegal, [join [lrange $faults 0 3] {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# Stops on a supply pin off its net or a supply net in pieces. Every cell,
# tap and macro of the kit has one VDD and one VSS pin.
proc check_supplies {} {
    set block [ord::get_db_block]
    set insts [llength [$block getInsts]]
    foreach net {VDD VSS} {
        set pins [llength [[$block findNet $net] getITerms]]
        if {$pins != $insts} {
            foreach inst [$block getInsts] {
                set pin [$inst findITerm $net]
                if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                    error "supplies: $net of [$inst getName] is not connected"
                }
            }
        }
        if {![check_power_grid -net $net]} {
            error "supplies: the $net grid is not in one piece"
        }
    }
    puts "supplies: every supply pin connected, both grids in one piece"
}

# Cells that repair and the clock tree add join no fence, so a buffer that
# drives only the cells of one fenced group, such as a strip's leaf clock
# buffer or the last hold buffer ahead of a strip flop, is put into that
# group before each legalization. One pass only: repeated, it would pull
# whole buffer chains of the cross-die path into a strip.
proc join_fences {} {
    set block  [ord::get_db_block]
    set joined {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set group ""
        set loads 0
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach load [[$pin getNet] getITerms] {
                if {$load eq $pin} {
                    continue
                }
                incr loads
                set other [[$load getInst] getGroup]
                if {$other eq "NULL" || ($group ne "" && $other ne $group)} {
                    set group NONE
                } elseif {$group eq ""} {
                    set group $other
                }
            }
        }
        if {$loads && $group ni {"" NONE}} {
            lappend joined $inst $group
        }
    }
    foreach {inst group} $joined {
        $group addInst $inst
    }
    puts "fences: [expr {[llength $joined] / 2}] cells joined the group they serve"
}
