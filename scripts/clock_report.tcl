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

# ============================================================================
# Macros and edge register groups
# ============================================================================

puts ""
puts [format "%-32s %9s" macro arrival]
foreach item [dict get $arrivals clk] {
    lassign $item name kind value
    if {$kind eq "macro"} {
        puts [format "%-32s %9.1f" [file dirname $name] $value]
    }
}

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

set values [lmap item [dict get $arrivals clk] {lindex $item 2}]
set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
puts ""
puts [format "%-10s %6s %9s %9s %9s   (clk mean %.1f)" group flops earliest mean latest $mean]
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
    set values [lmap name $registers {arrival $name}]
    puts [format "%-10s %6d %9.1f %9.1f %9.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
        [tcl::mathfunc::max {*}$values]]
}

puts ""
if {$failed} {
    puts "clock report: $corner FAIL, skew over $skew_limit ps or insertion over $insertion_limit ps"
    exit 1
}
puts "clock report: $corner PASS"
