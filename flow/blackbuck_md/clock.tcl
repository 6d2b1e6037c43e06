# ============================================================================
# clock.tcl
# Clock trees of Blackbuck-MD
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spread of one leaf's registers, x plus y, at most, in um
set clock_leaf_span    20.0
set clock_leaf_buffer  BUFx4_ASAP7_75t_SL
# Each macro has a buffer of its own at its clock pin, which arrives this
# many ps ahead of the register mean, since the macros' write pins need hold.
set clock_macro_buffer BUFx4_ASAP7_75t_SL
set clock_macro_lead   20.0
# A subtree whose registers arrive this many ps after the mean is tapped again
set clock_late         20.0
set clock_tap_passes   5
set clock_feed_buffer  BUFx8_ASAP7_75t_SL
# Macros still this many ps early after the tree get delay stages
set clock_macro_early  10.0
set clock_delay_buffer BUFx2_ASAP7_75t_SL
# Delay stages that bring pclk to the clk register mean
set clock_apb_buffer   BUFx2_ASAP7_75t_SL

proc is_register_clock {pin} {
    set master [[$pin getInst] getMaster]
    return [expr {[$pin isInputSignal] && [regexp {^(SDF|DFF|ASYNC)} [$master getName]]}]
}

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc spread_of {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc bisect {pins limit span} {
    lassign [spread_of $pins] dx dy
    if {[llength $pins] <= 1 || ([llength $pins] <= $limit && $dx + $dy <= $span)} {
        return [list $pins]
    }
    set axis   [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lmap pin $pins {lreplace [$pin getAvgXY] 0 0 $pin}]]
    set half   [expr {[llength $sorted] / 2}]
    set low    [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
    set high   [lmap item [lrange $sorted $half end] {lindex $item 0}]
    return [concat [bisect $low $limit $span] [bisect $high $limit $span]]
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

# ============================================================================
# Leaf level
# ============================================================================

# The tree has one leaf level, and every clk sink hangs one cell below it:
# a register below a gate copy or a leaf buffer, a macro below its own
# buffer. The clk net then carries no register, so the tree builder makes
# one tree over the leaf cells. With registers and gates on one net it
# would build a register tree beside the gate tree and pad it with delay
# buffers to the gates' depth.
set clk [$block findNet clk]
set span [expr {round($clock_leaf_span * $dbu)}]

# Macro clock pins, whose buffers are tapped into the tree once it is
# built, where they arrive clock_macro_lead ahead of the registers
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "clock: [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lassign [$pin getAvgXY] found px py
    set side   [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x      [expr {$px + $side * ($halo + 0.5) * $dbu}]
    set name   [string map {.u_macro {}} [$inst getName]]
    set buffer [new_buffer $clock_macro_buffer ${name}_clock_buffer $x $py]
    set net    [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend macro_buffers $buffer [$inst getName]/clk
}

# Clock gates, split into copies that each drive at most
# clock_gate_sinks registers of one placement cluster. A copy that
# reached across the die had a slow edge. The copies share the enable and
# the scan enable.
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
    set groups [bisect $sinks $clock_gate_sinks $span]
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
puts "clock: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}]"

# Ungated registers and lockup latches, by fence, since a leaf buffer
# belongs to the strip whose registers it drives
set fenced {}
foreach pin [$clk getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {[$pin isInputSignal] && ![string match ICG* $master] && ![string match *_clock_buffer [[$pin getInst] getName]]} {
        set group [[$pin getInst] getGroup]
        dict lappend fenced [expr {$group eq "NULL" ? "" : [$group getName]}] $pin
    }
}
set leaves 0
dict for {fence pins} $fenced {
    foreach group [bisect $pins $clock_gate_sinks $span] {
        lassign [centre_of $group] x y
        set buffer [new_buffer $clock_leaf_buffer clkleaf_$leaves $x $y]
        set net    [odb::dbNet_create $block clkleaf_$leaves]
        [$buffer findITerm A] connect $clk
        [$buffer findITerm Y] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        if {$fence ne ""} {
            [$block findGroup $fence] addInst $buffer
        }
        incr leaves
    }
    puts "clock: [llength $pins] ungated registers [expr {$fence eq "" ? "of the core" : "of $fence"}] on leaf buffers"
}
puts "clock: $leaves leaf buffers"
global_connect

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
# rule. Only the clk and pclk root nets get a tree, since every leaf cell
# drives its sinks directly. Clusters of up to ten leaf cells within 60 um
# take one stage off the builder's own clustering by load.
clock_tree_synthesis \
    -clk_nets   {clk pclk} \
    -root_buf   $clock_root_buffer \
    -buf_list   $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 10 \
    -sink_clustering_max_diameter 60 \
    -apply_ndr  root_only \
    -repair_clock_nets

# ============================================================================
# Arrivals
# ============================================================================

proc arrival_at {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        error "clock: no arrival at $name"
    }
    return $value
}

proc mean_arrival {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [arrival_at $name]}]
    }
    return [expr {$total / [llength $names]}]
}

set apb_registers {}
foreach cell [all_registers -clock pclk -cells] {
    dict set apb_registers [get_full_name $cell] 1
}

proc register_mean {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $::apb_registers [$inst getName]]} {
            lappend names [$inst getName]/CLK
        }
    }
    return [mean_arrival $names]
}

proc pin_name {pin} {
    return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reg_mean [register_mean]
puts [format "clock: register mean %.1f ps" $reg_mean]

# ============================================================================
# Taps
# ============================================================================

# Registers below each cell of the tree, and their arrivals
set arrival {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] && ![dict exists $apb_registers [$inst getName]]} {
        set pin [$inst findITerm CLK]
        dict set arrival [pin_name $pin] [arrival_at [pin_name $pin]]
    }
}

proc output_of {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc input_of {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc registers_below {inst} {
    if {[dict exists $::below $inst]} {
        return [dict get $::below $inst]
    }
    set pins {}
    set net [[output_of $inst] getNet]
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set name [pin_name $pin]
            if {[dict exists $::arrival $name]} {
                lappend pins $name
            } elseif {[regexp {^(BUF|ICG)} [[[$pin getInst] getMaster] getName]]} {
                lappend pins {*}[registers_below [$pin getInst]]
            }
        }
    }
    dict set ::below $inst $pins
    return $pins
}

proc late_subtrees {net} {
    set found {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        set pins [registers_below $inst]
        if {![llength $pins]} {
            continue
        }
        set values [lmap name $pins {dict get $::arrival $name}]
        set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        if {$mean > $::reg_mean + $::clock_late && [tcl::mathfunc::min {*}$values] > $::reg_mean} {
            lappend found $inst
        } elseif {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[late_subtrees [[output_of $inst] getNet]]
        }
    }
    return $found
}

# A subtree whose registers all arrive after the mean, and on average
# clock_late after it, is fed again from an earlier point of the tree.
# The search runs from the root down, so that a whole late branch moves as
# one and no tap lies below another.
set below {}
set taps  {}
foreach {buffer macro} $macro_buffers {
    lappend taps [$buffer findITerm A] [list $macro]
    dict set offset [$buffer findITerm A] 15.0
    dict set aim [$buffer findITerm A] [expr {-$clock_macro_lead}]
}
set late [late_subtrees $clk]
set moved {}
foreach inst $late {
    set input [input_of $inst]
    set sinks [registers_below $inst]
    lappend taps $input $sinks
    dict set moved $inst 1
    dict set offset $input [expr {[mean_arrival $sinks] - [arrival_at [pin_name $input]]}]
    dict set aim $input 0.0
}
puts "clock: [llength $late] subtrees more than $clock_late ps after the register mean are tapped again"

# Candidate drivers are the buffer outputs of the tree above the leaf
# level, outside the moved subtrees.
set drivers {}
set nets    [list $clk]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && ![dict exists $moved $inst] && ![string match clkleaf_* [$inst getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend drivers [$inst findITerm Y]
                lappend nets $next
            }
        }
    }
}

# Each tap hangs on its driver through a feed buffer of its own, placed at
# the driver, so that the driver sees one input pin and not the tap's wire.
proc distance_of {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

set feed_of {}
foreach {input sinks} $taps {
    dict set slope $input 0.5
    dict set feed_delay $input 25.0
    set name [string map {/ _} [pin_name $input]]_clock_feed
    set feed [new_buffer $clock_feed_buffer $name {*}[lrange [$input getAvgXY] 1 2]]
    set net  [odb::dbNet_create $block $name]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    [$feed findITerm Y] connect $net
    dict set feed_of $input $feed
}
global_connect
puts [format "clock: %d taps, %d tree drivers, register mean %.1f ps" [expr {[llength $taps] / 2}] [llength $drivers] $reg_mean]

proc connect_feed {input driver} {
    set feed [dict get $::feed_of $input]
    set pin  [$feed findITerm A]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect [$driver getNet]
    lassign [[$driver getInst] getLocation] x y
    $feed setLocation $x $y
}

# Each pass chooses the driver whose arrival, with the feed, the wire and
# the delay from the tap to its sinks, comes nearest the aim, then measures
# all three with placement parasitics for the next pass.
for {set pass 0} {$pass < $clock_tap_passes} {incr pass} {
    set driver_arrival {}
    foreach driver $drivers {
        dict set driver_arrival $driver [arrival_at [pin_name $driver]]
    }
    foreach {input sinks} $taps {
        set target [expr {$reg_mean + [dict get $aim $input]}]
        set best   ""
        set error  1e12
        foreach driver $drivers {
            set distance [distance_of $driver $input]
            set guess    [expr {[dict get $driver_arrival $driver] + [dict get $feed_delay $input] \
                + [dict get $slope $input] * $distance + [dict get $offset $input]}]
            set cost     [expr {abs($guess - $target) + 0.2 * max(0.0, $distance - 60.0)}]
            if {$cost < $error} {
                set error $cost
                set best  $driver
            }
        }
        connect_feed $input $best
        dict set chosen $input $best
    }

    estimate_parasitics -placement
    set reg_mean [register_mean]
    set worst 0.0
    foreach {input sinks} $taps {
        set best     [dict get $chosen $input]
        set at_input [arrival_at [pin_name $input]]
        set at_sinks [mean_arrival $sinks]
        set at_feed  [arrival_at [pin_name [[dict get $feed_of $input] findITerm Y]]]
        set distance [distance_of $best $input]
        dict set offset $input [expr {$at_sinks - $at_input}]
        dict set feed_delay $input [expr {$at_feed - [arrival_at [pin_name $best]]}]
        if {$distance > 5.0} {
            dict set slope $input [expr {max(0.05, ($at_input - $at_feed) / $distance)}]
        }
        set miss [expr {abs($at_sinks - $reg_mean - [dict get $aim $input])}]
        set worst [expr {max($worst, $miss)}]
        dict lappend tried $input [list $miss $best]
    }
    puts [format "clock: tap pass %d, register mean %.1f ps, worst tap %.1f ps from its aim" $pass $reg_mean $worst]
}

# Every tap ends on the driver that measured nearest its aim in any pass.
foreach {input sinks} $taps {
    connect_feed $input [lindex [lsort -real -index 0 [dict get $tried $input]] 0 1]
}
estimate_parasitics -placement
set reg_mean [register_mean]
foreach {input sinks} $taps {
    puts [format "clock: %-48s %5.1f um, %+6.1f ps from the aim" [pin_name $input] \
        [distance_of [[dict get $feed_of $input] findITerm Y] $input] \
        [expr {[mean_arrival $sinks] - $reg_mean - [dict get $aim $input]}]]
}
puts [format "clock: register mean %.1f ps after the taps" $reg_mean]

# Depth of the tree, counted in cells from the clk pin to each register
proc depth_of {pin} {
    set depth 0
    set net [$pin getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        incr depth
        set inst [$driver getInst]
        set net [[input_of $inst] getNet]
    }
    return [list $depth [[lindex [$net getBTerms] 0] getName]]
}
set depths {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lassign [depth_of [$inst findITerm CLK]] depth port
        if {$port eq "clk"} {
            dict incr depths $depth
        }
    }
}
foreach depth [lsort -integer [dict keys $depths]] {
    puts "clock: [dict get $depths $depth] registers $depth cells below the clk pin"
}

# ============================================================================
# Macro delay stages
# ============================================================================

# A macro that arrives too early gets delay stages ahead of its buffer,
# one stage a round to every macro that still needs one.
set delay_stages 0
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach {buffer macro} $macro_buffers {
        if {[arrival_at $macro] > $reg_mean - $clock_macro_lead - $clock_macro_early} {
            continue
        }
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] x y
        set stage [new_buffer $clock_delay_buffer [$buffer getName]_delay_$round $x $y]
        set net   [odb::dbNet_create $block [$buffer getName]_delay_$round]
        [$stage findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$stage findITerm Y] connect $net
        incr added
        incr delay_stages
    }
    if {!$added} {
        break
    }
    global_connect
    estimate_parasitics -placement
}
set reg_mean [register_mean]
foreach {buffer macro} $macro_buffers {
    puts [format "clock: %-36s %+6.1f ps from the register mean" $macro [expr {[arrival_at $macro] - $reg_mean}]]
}
puts "clock: $delay_stages delay stages ahead of macro buffers"

# ============================================================================
# APB clock
# ============================================================================

# In shift mode both clocks come from the tester in phase, and pclk reaches
# its few registers about 200 ps before clk reaches the register mean, so
# every path between the domains would fail hold. A chain of buffers at the
# pclk pin brings the pclk registers to the clk register mean.
set apb_sinks {}
foreach cell [all_registers -clock pclk -cells] {
    set pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$pin ne "NULL" && [is_register_clock $pin]} {
        lappend apb_sinks [pin_name $pin]
    }
}
set core [$block getCoreArea]
set port [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set location [list [expr {[$port xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu) + 2.0}]]
proc add_apb_stages {count} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::clock_apb_buffer -net pclk -location $::location \
            -buffer_name pclk_delay_$::stages -net_name pclk_delay_$::stages
        incr ::stages
    }
    estimate_parasitics -placement
    return [expr {$::reg_mean - [mean_arrival $::apb_sinks]}]
}

# One stage first, to measure a stage's delay, then the rest in steps that
# stop short of the mean
set stages 0
set lag    [expr {$reg_mean - [mean_arrival $apb_sinks]}]
set after  [add_apb_stages 1]
set step   [expr {max(2.0, $lag - $after)}]
set lag    $after
while {$lag > $step / 2.0} {
    set count [expr {max(1, int($lag / $step) - 1)}]
    if {$stages + $count > 40} {
        error "clock: pclk is still [format %.1f $lag] ps early after $stages delay stages"
    }
    set lag [add_apb_stages $count]
    puts [format "clock: %d delay stages on pclk, %.1f ps still to go" $stages $lag]
}
puts [format "clock: %d delay stages on pclk, its registers %+.1f ps from the clk register mean" $stages \
    [expr {[mean_arrival $apb_sinks] - $reg_mean}]]
unset_propagated_clock [all_clocks]

# ============================================================================
# Scan chains by leaf
# ============================================================================

# The chains were stitched by placement before the tree existed, so most
# links joined flops of different leaves, and hold repair buffered about
# 5,700 of them in run route 2. Each chain keeps its flops and its ends,
# and its clk flops are reordered so that the flops of one leaf net follow
# each other: a link inside a leaf sees no skew.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Flop, latch or port that a net carries, behind any buffers
proc chain_source {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "INPUT"} {
                    return $term
                }
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            error "clock: chain net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc chain_input {element} {
    if {[string match *dbBTerm* $element]} {
        return ""
    }
    return [$element findITerm [expr {[string match DLL* [[$element getMaster] getName]] ? "D" : "SI"}]]
}

set successor {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DLL* $master]} {
        set pin [chain_input $inst]
        dict set successor [chain_source [$pin getNet]] $inst
    }
}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    set sink $port
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [is_buffer [$pin getInst]]} {
            set sink [[$pin getInst] findITerm A]
        }
    }
    dict set ends $chain $sink
    dict set successor [chain_source [expr {$sink eq $port ? $net : [$sink getNet]}]] $port
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set element [$block findBTerm "scan_in\[$chain\]"]
    set flops   {}
    while {[dict exists $successor $element]} {
        set element [dict get $successor $element]
        if {[string match *dbBTerm* $element] || [string match DLL* [[$element getMaster] getName]]} {
            break
        }
        lappend flops $element
    }
    set tail $element

    # Leaves in the order of their first flop on the chain
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves]]

    set source [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order {
        set pin [$flop findITerm SI]
        if {[$pin getNet] ne $source} {
            $pin disconnect
            $pin connect $source
            incr moved
        }
        set source [[$flop findITerm QN] getNet]
    }
    if {[string match *dbBTerm* $tail]} {
        set sink [dict get $ends $chain]
    } else {
        set sink [chain_input $tail]
    }
    if {[string match *dbBTerm* $sink]} {
        $sink disconnect
        $sink connect $source
    } elseif {[$sink getNet] ne $source} {
        $sink disconnect
        $sink connect $source
    }
    puts "clock: chain $chain, [llength $flops] clk flops on [dict size $leaves] leaves"
}

# Buffers that served only the old links drive nothing now.
set removed 1
set unused  0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        # A buffer with no output net at all is one of the tree's dummy
        # loads and stays.
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            incr unused
        }
    }
}
puts "clock: $moved scan inputs moved, $unused buffers without loads removed"

# Leaf buffers of the edge strips go into the strips' fences.
join_fences
