# ============================================================================
# clock.tcl
# Clock trees of Blackbuck-MD
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spread of one gate copy's registers, x plus y, at most, in um
set clock_gate_span    20.0
# Each macro has a buffer of its own at its clock pin, aimed this many ps
# ahead of the register mean, since the macros' write pins need hold.
set clock_macro_buffer BUFx4_ASAP7_75t_SL
set clock_macro_lead   20.0
set clock_tap_passes   5
# A leaf whose registers arrive this many ps after the mean is tapped again
set clock_leaf_late    25.0
# Macros still this many ps early after the taps get delay stages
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

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would give the 18 macros a tree of their own, which
# reaches them well before the registers that read them. Each macro clock
# pin leaves the clk net here and gets a buffer of its own just outside
# its halo, and that buffer is tapped below into the register tree.
set macro_pins {}
set taps       {}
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
    lappend macro_pins $pin
    lappend taps [$buffer findITerm A] [list [$inst getName]/clk]
    dict set offset [$buffer findITerm A] 15.0
}

# ============================================================================
# Edge strips
# ============================================================================

# The strips lie about 160 um from the clock pin, and on the tree builder's
# own tree their registers came 30 to 40 ps after the mean. Each strip gets
# a tree of its own from a root buffer at its middle, and that root is
# tapped below into the main tree where it brings the strip to the mean.
# Until then the roots hang on the clk net, so that the clock reaches them.
set core       [$block getCoreArea]
set strip_nets {}
foreach region [$block getRegions] {
    set name  [$region getName]
    set box   [lindex [$region getBoundaries] 0]
    set group [$block findGroup $name]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$core yMin] + [$core yMax]) / 2}]
    set root  [new_buffer $clock_root_buffer ${name}_clock_root $x $y]
    $group addInst $root
    set net   [odb::dbNet_create $block ${name}_clk]
    [$root findITerm A] connect [$block findNet clk]
    [$root findITerm Y] connect $net
    set sinks {}
    foreach inst [$group getInsts] {
        foreach pin [$inst getITerms] {
            if {[is_register_clock $pin] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "clk"} {
                $pin disconnect
                $pin connect $net
                lappend sinks [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
    lappend strip_nets ${name}_clk
    lappend taps [$root findITerm A] $sinks
    dict set offset [$root findITerm A] 60.0
    puts "clock: [llength $sinks] registers of $name on a tree of their own"
}

# ============================================================================
# Clock gates
# ============================================================================

# Behind one RTL gate, up to a thousand registers would hang on a subtree of
# their own, a whole tree deeper than the ungated registers, which the tree
# builder then pads with delay buffers. Each gate is split instead into
# copies that drive a few registers of one placement cluster directly, so
# every register sits one cell below a leaf of the same tree. A group is
# split again while it holds too many registers or spreads too far, since
# a copy that reaches across the die has a slow edge. The copies share the
# enable and the scan enable.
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

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set span   [expr {round($clock_gate_span * $dbu)}]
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
# rule. Only the root nets and the strip nets get a tree: every gate copy
# drives its registers directly, so the builder neither buffers nor pads
# the gated nets.
clock_tree_synthesis \
    -clk_nets   [concat clk pclk $strip_nets] \
    -root_buf   $clock_root_buffer \
    -buf_list   $clock_buffers \
    -sink_clustering_enable \
    -apply_ndr  root_only \
    -repair_clock_nets

# ============================================================================
# Taps into the register tree
# ============================================================================

# Buffer outputs of the ungated clk tree, which are the points that a macro
# buffer or a strip root can be tapped into
proc tree_drivers {} {
    set drivers {}
    set nets    [list [$::block findNet clk]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                    && ![string match *_clock_root [$inst getName]] && ![string match *_clock_buffer [$inst getName]]
                    && ![dict exists $::leaf_taps [$inst getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend drivers [$inst findITerm Y]
                    lappend nets $next
                }
            }
        }
    }
    return $drivers
}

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

# Mean arrival over the clk registers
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

proc distance_of {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# Each tap input is moved to the tree driver whose arrival, with the wire
# to it and the delay from the input to its sinks, comes nearest the aim.
# The wire starts at 0.5 ps per um and the delay to the sinks at a guess;
# every pass measures both for each tap with placement parasitics, and the
# next pass chooses with the measured figures.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reg_mean [register_mean]

# Where the tree crosses the macro columns to a few registers, one branch
# buffer drove leaves up to 100 um apart, whose input slew of 150 ps put
# their registers 50 to 70 ps after the mean in run route 4. Such a late
# leaf of the two main trees becomes a tap too and moves to the driver that
# brings its registers to the mean. Its own output, and those of the other
# late leaves, are no candidates, so that no loop can form. The strips'
# leaves stay on their own trees, which their roots' taps place.
proc leaf_sinks {leaf} {
    set sinks {}
    foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[is_register_clock $pin]} {
            lappend sinks [pin_name $pin]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[is_register_clock $gated]} {
                    lappend sinks [pin_name $gated]
                }
            }
        }
    }
    return $sinks
}

set leaf_taps {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_clk(_regs)?$} [$inst getName]]} {
        continue
    }
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] && [mean_arrival $sinks] > $reg_mean + $clock_leaf_late} {
        dict set leaf_taps [$inst getName] 1
        set input [$inst findITerm A]
        lappend taps $input $sinks
        dict set offset $input [expr {[mean_arrival $sinks] - [arrival_at [pin_name $input]]}]
    }
}

puts "clock: [dict size $leaf_taps] leaves more than $clock_leaf_late ps after the register mean become taps"

set drivers [tree_drivers]
foreach {input sinks} $taps {
    dict set slope $input 0.5
}
puts [format "clock: %d tree drivers, register mean %.1f ps" [llength $drivers] $reg_mean]

for {set pass 0} {$pass < $clock_tap_passes} {incr pass} {
    set driver_arrival {}
    foreach driver $drivers {
        dict set driver_arrival $driver [arrival_at [pin_name $driver]]
    }
    foreach {input sinks} $taps {
        set aim   [expr {$reg_mean - ([string match *_clock_buffer/* [pin_name $input]] ? $clock_macro_lead : 0.0)}]
        set best  ""
        set error 1e12
        foreach driver $drivers {
            set distance [distance_of $driver $input]
            set guess    [expr {[dict get $driver_arrival $driver] + [dict get $slope $input] * $distance + [dict get $offset $input]}]
            set cost     [expr {abs($guess - $aim) + 0.2 * max(0.0, $distance - 60.0)}]
            if {$cost < $error} {
                set error $cost
                set best  $driver
            }
        }
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [$best getNet]
        dict set chosen $input [list $best $aim]
    }

    estimate_parasitics -placement
    set reg_mean [register_mean]
    set worst 0.0
    foreach {input sinks} $taps {
        lassign [dict get $chosen $input] best aim
        set at_input [arrival_at [pin_name $input]]
        set at_sinks [mean_arrival $sinks]
        set distance [distance_of $best $input]
        dict set offset $input [expr {$at_sinks - $at_input}]
        if {$distance > 5.0} {
            dict set slope $input [expr {max(0.05, ($at_input - [arrival_at [pin_name $best]]) / $distance)}]
        }
        set worst [expr {max($worst, abs($at_sinks - $aim))}]
        dict lappend tried $input [list [expr {abs($at_sinks - $aim)}] $best]
    }
    puts [format "clock: tap pass %d, register mean %.1f ps, worst tap %.1f ps from its aim" $pass $reg_mean $worst]
}

# Every tap ends on the driver that measured nearest its aim in any pass.
foreach {input sinks} $taps {
    set best [lindex [lsort -real -index 0 [dict get $tried $input]] 0 1]
    $input disconnect
    $input connect [$best getNet]
    dict set chosen $input [list $best [lindex [dict get $chosen $input] 1]]
}
estimate_parasitics -placement
set reg_mean [register_mean]
foreach {input sinks} $taps {
    lassign [dict get $chosen $input] best aim
    puts [format "clock: %-44s on %-30s %5.1f um, %+6.1f ps from the aim" \
        [pin_name $input] [[$best getNet] getName] [distance_of $best $input] [expr {[mean_arrival $sinks] - $aim}]]
}
puts [format "clock: register mean %.1f ps after the taps" $reg_mean]

# A macro whose nearest driver is still too early gets delay stages
# ahead of its buffer, one stage a round to every macro that still needs
# one. Columns L2 and L3 lie beside the trunk of the gated tree, where
# u_col_mem0 and u_col_mem2 came 63 ps before the mean in run route 4.
set delay_stages 0
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach {input sinks} $taps {
        if {![string match *_clock_buffer/* [pin_name $input]]} {
            continue
        }
        set aim [lindex [dict get $chosen $input] 1]
        if {[mean_arrival $sinks] > $aim - $clock_macro_early} {
            continue
        }
        set buffer [$input getInst]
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
foreach {input sinks} $taps {
    if {[string match *_clock_buffer/* [pin_name $input]]} {
        puts [format "clock: %-36s %+6.1f ps from the register mean" [pin_name $input] [expr {[mean_arrival $sinks] - $reg_mean}]]
    }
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
