# ============================================================================
# clock_report.tcl
# Clock skew, insertion and group arrivals at one corner
# ============================================================================

# Usage, from the repository root, one corner a session:
#   CORNER=SS ODB=build/flow/final.odb [SPEF=file] openroad -no_init -exit scripts/clock_report.tcl
# Without SPEF the routed wires are extracted with the kit's rules, and
# SPEF=placement estimates them from placement. The exit status is 1 when
# skew or insertion is over its limit.

source flow/lib/init.tcl
set corner $::env(CORNER)
set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set skew_limit      80.0
set insertion_limit 350.0

read_libraries $corner
read_db $odb
set ::clock_tree_built 1
read_constraints func
set_kit_rc
if {[info exists ::env(SPEF)] && $::env(SPEF) eq "placement"} {
    estimate_parasitics -placement
} elseif {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    # Extraction alone leaves the timer without parasitics, so they go
    # through a SPEF file.
    file mkdir $build/reports
    set spef $build/reports/clock_$corner.spef
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
report_worst_slack -max -digits 1

# ============================================================================
# Sinks
# ============================================================================

set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sinks [$inst getName]/clk macro
    } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        lappend sinks [$inst getName]/CLK register
    }
}

# Late arrival of the rising edge at each sink, derates included, from the
# clock source of the sink's own clock
proc arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || $value > 1e9} {
        error "clock report: no arrival at $name"
    }
    return $value
}

set arrivals {}
foreach {name kind} $sinks {
    set clock [get_property [get_pins $name] clocks]
    if {[llength $clock] != 1} {
        error "clock report: $name has [llength $clock] clocks"
    }
    dict lappend arrivals [get_name $clock] [list $name $kind [arrival $name]]
}

# ============================================================================
# Skew and insertion
# ============================================================================

set failed 0
puts ""
puts [format "%-6s %-6s %7s %9s %9s %9s %9s" corner clock sinks earliest latest skew limit]
dict for {clock list} $arrivals {
    set values [lmap item $list {lindex $item 2}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    puts [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock [llength $values] $low $high $skew $skew_limit]
    if {$skew > $skew_limit || $high > $insertion_limit} {
        set failed 1
    }
}
dict for {clock list} $arrivals {
    set sorted [lsort -real -index 2 $list]
    foreach {label item} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
        lassign $item name kind value
        puts [format "%s %s: %s sink %s (%s) at %.1f ps" $corner $clock $label $name $kind $value]
    }
}

# ============================================================================
# Register means
# ============================================================================

proc slew {name} {
    return [get_property [get_pins $name] slew_max]
}

set register_mean {}
set sink_clock    {}
puts ""
dict for {clock list} $arrivals {
    set values {}
    set worst  0.0
    foreach item $list {
        lassign $item name kind value
        dict set sink_clock $name $clock
        if {$kind eq "register"} {
            lappend values $value
            set worst [expr {max($worst, [slew $name])}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set register_mean $clock $mean
    puts [format "%s %s: %d registers, mean arrival %.1f ps, worst clock slew %.1f ps" \
        $corner $clock [llength $values] $mean $worst]
}
puts "Skew is the arrival less the register mean of the same clock. Times in ps."

# ============================================================================
# Macros
# ============================================================================

puts ""
puts [format "%-24s %-16s %9s %9s %9s" macro model arrival skew slew]
set masters {}
foreach item [dict get $arrivals clk] {
    lassign $item name kind value
    if {$kind ne "macro"} {
        continue
    }
    set master [[[$block findInst [file dirname $name]] getMaster] getName]
    dict lappend masters $master [file dirname $name]
    puts [format "%-24s %-16s %9.1f %+9.1f %9.1f" [file dirname $name] $master $value \
        [expr {$value - [dict get $register_mean clk]}] [slew $name]]
}

# Clock pins of the macro models. The timer gives the pin capacitance but
# no min_period, so that is read from the Liberty file.
puts ""
puts [format "%-16s %6s %16s %16s" model macros "clk capacitance" "min_period"]
foreach master [lsort [dict keys $masters]] {
    set capacitance [get_property [get_lib_pins $master/clk] capacitance]
    set stream [open [get_property [get_lib_cells $master] filename]]
    set model  [read $stream]
    close $stream
    set period "none"
    if {[regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{[^\}]*min_period\s*:\s*([0-9.eE+-]+)} $model -> value]} {
        regexp {time_unit\s*:\s*"([0-9.]+)(ps|ns)"} $model -> amount unit
        set period [format "%.1f ps" [expr {$value * $amount * ($unit eq "ns" ? 1000.0 : 1.0)}]]
    }
    puts [format "%-16s %6d %13.1f fF %16s" $master [llength [dict get $masters $master]] $capacitance $period]
}
puts "The models have no clock path inside the macro, so no insertion delay is modelled behind clk."

# ============================================================================
# Edge register groups
# ============================================================================

# A port register is the first register behind an input port or the last
# ahead of an output port, through buffers and inverters only.
proc port_registers {bterm} {
    set found {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets  [list [$bterm getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {($input && ![$pin isInputSignal]) || (!$input && ![$pin isOutputSignal])} {
                continue
            }
            set inst   [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
                lappend found [$inst getName]/CLK
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $pin} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

puts ""
puts [format "%36s%-22s%-19s%7s" "" arrival "skew to mean" slew]
puts [format "%-10s %-6s %6s %9s %9s %9s %9s %9s %9s" group clock flops earliest mean latest earliest latest worst]
foreach {group patterns} {
    pred_  {pred_*}
    mv_    {mv_*}
    dreq_  {dreq_*}
    dec_   {dec_*}
    col_   {col_*}
    ref_in {ref_in*}
    ref_out {ref_out*}
    apb_   {apb_*}
} {
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[string match $patterns [$bterm getName]]} {
            lappend registers {*}[port_registers $bterm]
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
        error "clock report: no registers at $group ports"
    }
    set clocks [lsort -unique [lmap name $registers {dict get $sink_clock $name}]]
    if {[llength $clocks] != 1} {
        error "clock report: $group registers on clocks $clocks"
    }
    set values [lmap name $registers {arrival $name}]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [dict get $register_mean $clocks]
    set worst  [tcl::mathfunc::max {*}[lmap name $registers {slew $name}]]
    puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %+9.1f %+9.1f %9.1f" $group $clocks [llength $values] \
        $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high \
        [expr {$low - $mean}] [expr {$high - $mean}] $worst]
}

puts ""
if {$failed} {
    puts "clock report: $corner FAIL, skew over $skew_limit ps or insertion over $insertion_limit ps"
    exit 1
}
puts "clock report: $corner PASS"
