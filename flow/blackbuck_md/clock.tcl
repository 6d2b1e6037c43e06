# ============================================================================
# clock.tcl
# Clock trees of Blackbuck-MD
# ============================================================================

set block [ord::get_db_block]

proc is_register_clock {pin} {
    set master [[$pin getInst] getMaster]
    return [expr {[$pin isInputSignal] && [regexp {^(SDF|DFF|ASYNC)} [$master getName]]}]
}

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would give the 18 macros a tree of their own, which
# reaches them well before the registers that read them. Their clock pins
# leave the clk net here and join the register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[[$pin getNet] getName] ne "clk"} {
            error "clock: [$inst getName] is not clocked by clk"
        }
        $pin disconnect
        lappend macro_pins $pin
    }
}

# ============================================================================
# Clock gates
# ============================================================================

# Behind one RTL gate, up to a thousand registers would hang on a subtree of
# their own, a whole tree deeper than the ungated registers, which the tree
# builder then pads with delay buffers. Each gate is split instead into
# copies that drive at most $clock_gate_sinks registers of one placement
# cluster directly, so every register sits one cell below a leaf of the
# same tree. The copies share the enable and the scan enable.
proc bisect {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lmap pin $pins {lreplace [$pin getAvgXY] 0 0 $pin}]]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
    set high [lmap item [lrange $sorted $half end] {lindex $item 0}]
    return [concat [bisect $low $limit] [bisect $high $limit]]
}

proc centre_of {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set output [[$gate findITerm GCLK] getNet]
    set sinks  {}
    foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
            lappend sinks $pin
        }
    }
    set groups [bisect $sinks $clock_gate_sinks]
    lassign [centre_of [lindex $groups 0]] x y
    $gate setLocation $x $y
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set copy  [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
        set net   [odb::dbNet_create $block "[$output getName]_split$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        lassign [centre_of $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
global_connect
puts "clock: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}]"

# The enables and the scan enable now fan out to every copy. The scan
# enable, held by case analysis, is buffered only with the analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Trees
# ============================================================================

# Clock wires run on M5 to M7, and the trunk nets take the double-spacing
# rule. Only the two root nets get a tree: every gate copy drives its
# registers directly, so the builder neither buffers nor pads the gated nets.
clock_tree_synthesis \
    -clk_nets   {clk pclk} \
    -root_buf   $clock_root_buffer \
    -buf_list   $clock_buffers \
    -sink_clustering_enable \
    -apply_ndr  root_only \
    -repair_clock_nets

# ============================================================================
# Macros on the register tree
# ============================================================================

# Leaf nets of the ungated clk tree: the search follows buffers only, so no
# macro lands behind a clock gate.
set leaves {}
set nets   [list [$block findNet clk]]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$pin isInputSignal] && [string match BUF* [$master getName]]} {
            # Dummy loads that balance the tree drive nothing.
            set next [[[$pin getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        } elseif {[is_register_clock $pin]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
}
puts "clock: [llength $leaves] leaf nets on the ungated clk tree"

# Each macro joins the tree net whose arrival, with its wire at about 1 ps
# per um, comes nearest 30 ps before the registers' mean, because the
# macros' write pins need about 50 ps of hold. Wires over 40 um count
# double.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 30.0}]

set drivers {}
foreach net $leaves {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set input [[$driver getInst] findITerm A]
            lappend drivers $driver
            foreach upper [[$input getNet] getITerms] {
                if {[$upper isOutputSignal]} {
                    lappend drivers $upper
                }
            }
        }
    }
}
set drivers [lsort -unique $drivers]
set um [$block getDbUnitsPerMicron]
foreach pin $macro_pins {
    lassign [$pin getAvgXY] found px py
    set best ""
    set error 1e12
    foreach driver $drivers {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($um)}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        set miss [expr {abs($arrival + $distance - $target) + 2.0 * max(0.0, $distance - 40.0)}]
        if {$miss < $error} {
            set error $miss
            set best $driver
        }
    }
    $pin connect [$best getNet]
    puts [format "clock: %-28s on %-28s %.1f ps from the aim" [[$pin getInst] getName] [[$best getNet] getName] $error]
}
unset_propagated_clock [all_clocks]

# Leaf buffers of the edge strips go into the strips' fences.
join_fences
