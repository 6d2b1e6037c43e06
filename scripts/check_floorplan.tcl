# ============================================================================
# check_floorplan.tcl
# Holds the placed design to the floorplan and scan targets
# ============================================================================

# openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_ODB names another database than the placed one.

set ::env(BLOCK) [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "blackbuck_md"}]
source flow/lib/init.tcl
source flow/lib/scan.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]
read_libraries SS
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set passed 0
set failed 0

proc result {name ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $text"
    } else {
        incr ::failed
        puts "FAIL  $name: $text"
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Locked limits, read for the routing layers
set stream [open signoff/$design.limits.toml]
set limits [read $stream]
close $stream
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# ============================================================================
# Objects
# ============================================================================

set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_cx [expr {([$die xMin] + [$die xMax]) / 2}]

# Filler cells of the routed database count as free area.
set macros {}
set cells  {}
set taps   {}
set fill   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } elseif {[string match FILLER* [$master getName]]} {
        lappend fill $inst
    } else {
        lappend cells $inst
    }
}

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$total / ($::dbu * $::dbu)}]
}

# ============================================================================
# Outline and utilization
# ============================================================================

set ratio [expr {[$die dx] / double([$die dy])}]
lassign $die_outline outline_width outline_height
result outline [expr {abs([um [$die dx]] - $outline_width) < 0.001 && abs([um [$die dy]] - $outline_height) < 0.001
        && abs($ratio - $aspect) < 0.001}] \
    [format "die %.3f x %.3f um, width over height %.4f (frozen %.2f x %.2f um)" \
    [um [$die dx]] [um [$die dy]] $ratio $outline_width $outline_height]

# Utilization belongs to the floorplan, so it is judged on the placed design
# before the clock tree. A later database reports its own figure beside it.
proc utilization_of {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match FILLER* [$master getName]]} {
            set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

set placed_odb $build/place.odb
if {[file normalize $odb] eq [file normalize $placed_odb]} {
    set percent [utilization_of $block]
    set later ""
} else {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_odb
    set percent [utilization_of [[$placed_db getChip] getBlock]]
    set later [format ", %.2f %% in [file tail $odb]" [utilization_of $block]]
}
result utilization [expr {abs($percent - 100.0 * $utilization) <= 2.0}] \
    [format "%.2f %% of the core at placement (target %.0f %%, within 2 points)%s" $percent [expr {100.0 * $utilization}] $later]

set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / [llength $cells]}]
result slvt_share [expr {$share <= $slvt_share_max}] \
    [format "%d of %d cells are SLVT, %.1f %% (at most %.0f %%)" $slvt [llength $cells] [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

# Hold buffers are the cells that hold repair inserts, named hold and a
# number, which the core reset's hold0 and hold1 flops are not.
set hold {}
foreach inst $cells {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend hold $inst
    }
}
set hold_share [expr {[area_of $hold] / [area_of $cells]}]
result hold_buffer_area [expr {$hold_share < 0.10}] \
    [format "%d hold buffers, %.1f um2, %.2f %% of the cell area (under 10 %%)" [llength $hold] [area_of $hold] [expr {100 * $hold_share}]]

# ============================================================================
# Macros
# ============================================================================

set wrong {}
foreach inst $macros {
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set west   [expr {([$box xMin] + [$box xMax]) / 2 < $die_cx}]
    set wanted [expr {$west ? "MY" : "R0"}]
    if {$orient ne $wanted} {
        lappend wrong "[$inst getName] $orient"
    }
}
result orientation [expr {[llength $macros] == 18 && ![llength $wrong]}] \
    "[llength $macros] macros, west MY and east R0 so that pins face the spine; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"

# Every macro pin lies on the macro's edge nearest the spine.
set wrong {}
foreach inst $macros {
    set box  [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $die_cx}]
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$pin getBBox]
        set edge  [expr {$west ? [$box xMax] - [$shape xMax] : [$shape xMin] - [$box xMin]}]
        if {$edge > 0} {
            lappend wrong [$inst getName]
            break
        }
    }
}
result pins_face_spine [expr {![llength $wrong]}] "macros with pins away from the spine: [expr {[llength $wrong] ? $wrong : {none}}]"

set wrong {}
dict for {column wrappers} $columns {
    set previous ""
    foreach wrapper $wrappers {
        set found ""
        foreach inst $macros {
            if {[string first "$wrapper." [$inst getName]] == 0} {
                set found $inst
            }
        }
        if {$found eq ""} {
            lappend wrong "$wrapper missing"
            continue
        }
        if {$previous ne "" && [[$found getBBox] yMax] > [[$previous getBBox] yMin]} {
            lappend wrong "$wrapper not south of [$previous getName]"
        }
        set previous $found
    }
}
result columns [expr {![llength $wrong]}] "macro columns north to south as planned: [expr {[llength $wrong] ? $wrong : {yes}}]"

set grid [[ord::get_db_tech] getManufacturingGrid]
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend wrong [$inst getName]
    }
}
result macro_grid [expr {![llength $wrong]}] "macros off the manufacturing grid or outside the core: [expr {[llength $wrong] ? $wrong : {none}}]"

# ============================================================================
# Keep-outs
# ============================================================================

# No cell or tap lies within the halo of a macro, nor does one macro's halo
# reach another macro.
set keep [expr {round($halo * $dbu)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $keep}]
    set ly [expr {[$box yMin] - $keep}]
    set ux [expr {[$box xMax] + $keep}]
    set uy [expr {[$box yMax] + $keep}]
    foreach other [concat $cells $taps $macros] {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < $ux && [$obox xMax] > $lx && [$obox yMin] < $uy && [$obox yMax] > $ly} {
            lappend intruders "[$other getName] near [$inst getName]"
        }
    }
}
result halos [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo um of a macro[expr {[llength $intruders] ? {, as } : {}}][lrange $intruders 0 2]"

# The edge strips hold the reference stages and nothing else.
set wrong {}
foreach region [$block getRegions] {
    set name [$region getName]
    set box  [lindex [$region getBoundaries] 0]
    set width [um [$box getDX]]
    if {abs($width - $strip) > 0.01} {
        lappend wrong "$name is $width um wide"
    }
    foreach inst $cells {
        set ibox   [$inst getBBox]
        set inside [expr {[$ibox xMin] >= [$box xMin] && [$ibox xMax] <= [$box xMax]}]
        set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $name}]
        if {$member && !$inside} {
            lappend wrong "[$inst getName] outside $name"
        } elseif {!$member && [$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin]} {
            lappend wrong "[$inst getName] inside $name"
        }
    }
}
set stages [lsort [lmap region [$block getRegions] {$region getName}]]
result strips [expr {$stages eq {u_ref_east u_ref_west} && ![llength $wrong]}] \
    "strips [join $stages {, }] of $strip um; misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 3] : {none}}]"

# ============================================================================
# Pins
# ============================================================================

proc pin_of {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        return {}
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc side_of {x y} {
    set die $::die
    if {$y >= [$die yMax] - 1000} { return north }
    if {$y <= [$die yMin] + 1000} { return south }
    if {$x <= [$die xMin] + 1000} { return west }
    if {$x >= [$die xMax] - 1000} { return east }
    return inside
}

# The spine lies between the inner macro columns L1 and R1.
proc column_macros {column} {
    set found {}
    foreach wrapper [dict get $::columns $column] {
        foreach inst $::macros {
            if {[string first "$wrapper." [$inst getName]] == 0} {
                lappend found $inst
            }
        }
    }
    return $found
}
set spine_lx [tcl::mathfunc::max {*}[lmap inst [column_macros L1] {[$inst getBBox] xMax}]]
set spine_ux [tcl::mathfunc::min {*}[lmap inst [column_macros R1] {[$inst getBBox] xMin}]]

set groups {
    north {mv_* pred_* dreq_*}
    south {col_* scan_* test_mode rst_n clk pclk presetn apb_* dec_*}
    west  {ref_in*}
    east  {ref_out*}
}
set wrong  {}
set layers {}
set where  {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_of $name] x y layer
    if {$x eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    dict set where $name [list $x $y]
    dict set layers $layer 1
    set side [side_of $x $y]
    set wanted ""
    dict for {edge patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $wanted eq ""} {
                set wanted $edge
            }
        }
    }
    if {$side ne $wanted} {
        lappend wrong "$name on $side, not $wanted"
    } elseif {$side in {north south} && ($x < $spine_lx || $x > $spine_ux)} {
        lappend wrong "$name outside the spine"
    }
}
result pin_sides [expr {![llength $wrong]}] "[dict size $where] signal ports; misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 3] : {none}}]"

# Order along each edge: buses ascend from west to east on the north and
# south edges, groups in the planned order, and the clock at the middle.
proc xs_of {pattern} {
    set xs {}
    dict for {name place} $::where {
        if {[string match $pattern $name]} {
            lappend xs [lindex $place 0]
        }
    }
    return [lsort -integer $xs]
}

proc ascending {base axis} {
    set previous -1
    for {set bit 0} {[dict exists $::where "$base\[$bit\]"]} {incr bit} {
        set value [lindex [dict get $::where "$base\[$bit\]"] $axis]
        if {$value <= $previous} {
            return 0
        }
        set previous $value
    }
    return [expr {$bit > 0}]
}

set wrong {}
foreach {west east} {mv_* pred_* pred_* dreq_* col_* clk clk dec_*} {
    if {[lindex [xs_of $west] end] >= [lindex [xs_of $east] 0]} {
        lappend wrong "$west not west of $east"
    }
}
foreach bus {pred_data pred_tag mv_data dreq_data dec_data col_data apb_paddr apb_pwdata apb_prdata} {
    if {![ascending $bus 0]} {
        lappend wrong "$bus bits out of order"
    }
}
set clock_x [lindex [dict get $where clk] 0]
if {abs($clock_x - $die_cx) > 2 * $dbu} {
    lappend wrong "clk [format %.2f [um [expr {$clock_x - $die_cx}]]] um from the middle"
}
result pin_order [expr {![llength $wrong]}] "north mv_, pred_, dreq_ and south col_, clk, dec_: [expr {[llength $wrong] ? $wrong : {in order}}]"

# Reference bus: bit i at the same height on both edges, ascending from the
# south and evenly spread.
set wrong {}
set steps {}
set previous ""
for {set bit 0} {[dict exists $where "ref_in\[$bit\]"]} {incr bit} {
    set y_in  [lindex [dict get $where "ref_in\[$bit\]"] 1]
    set y_out [lindex [dict get $where "ref_out\[$bit\]"] 1]
    if {$y_in != $y_out} {
        lappend wrong "bit $bit at [um $y_in] and [um $y_out]"
    }
    if {$previous ne ""} {
        lappend steps [expr {$y_in - $previous}]
    }
    set previous $y_in
}
set steps [lsort -integer $steps]
set spread [expr {[llength $steps] ? [um [expr {[lindex $steps end] - [lindex $steps 0]}]] : 0}]
if {![ascending ref_in 1] || ![ascending ref_out 1]} {
    lappend wrong "bits do not ascend from the south"
}
if {$spread > 0.002} {
    lappend wrong "steps differ by $spread um"
}
result reference_bus [expr {$bit == 513 && ![llength $wrong]}] \
    "$bit bits, steps [um [lindex $steps 0]] to [um [lindex $steps end]] um: [expr {[llength $wrong] ? [lrange $wrong 0 3] : {level and even}}]"

# ============================================================================
# Routing layers
# ============================================================================

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set wrong {}
if {$max_layer ne $top_layer} {
    lappend wrong "flow routes signals up to $max_layer, limit $top_layer"
}
if {[layer_number $min_layer] < 1 || [layer_number $clock_min_layer] < [layer_number "M5"]} {
    lappend wrong "signal or clock layers start too low ($min_layer, $clock_min_layer)"
}
foreach layer [dict keys $layers] {
    if {[layer_number $layer] > [layer_number $top_layer]} {
        lappend wrong "pins on $layer"
    }
}
set supply_top ""
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && ($supply_top eq "" || [$layer getRoutingLevel] > [layer_number $supply_top])} {
                set supply_top [$layer getName]
            }
        }
    }
}
if {$supply_top ne $top_supply_layer} {
    lappend wrong "grid ends on $supply_top, not $top_supply_layer"
}
result routing_layers [expr {![llength $wrong]}] \
    "signals $min_layer to $max_layer, clock from $clock_min_layer, pins on [lsort [dict keys $layers]], grid up to $supply_top: [expr {[llength $wrong] ? $wrong : {within the limits}}]"

# ============================================================================
# Scan
# ============================================================================

set prefixes [synchronizer_prefixes]
set plain {}
set scan  0
set loose {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            lappend loose [$inst getName]
        }
    } elseif {[string match DFFHQN* $master] && ![in_synchronizer [$inst getName] $prefixes]} {
        lappend plain [$inst getName]
    }
}
result scan_flops [expr {$scan > 0 && ![llength $plain] && ![llength $loose]}] \
    "$scan scan flops; plain flops outside synchronizers: [llength $plain]; scan enable open: [llength $loose]"


# Chains: from each scan input through SI and QN, buffers and the lockup
# latch, to its scan output. Every scan flop is on one chain, the lengths
# agree within 2%, and chain 7 ends with the pclk flops behind one latch.
proc buffering {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc next_links {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {$pin eq "SI" || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
            lappend found $inst
        } elseif {[buffering $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_links [$out getNet]]
                }
            }
        }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            lappend found $term
        }
    }
    return $found
}

proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [buffering [$term getInst]]} {
            return [[[$term getInst] findITerm Y] getNet]
        }
    }
    return $net
}

read_constraints func
set apb {}
foreach cell [all_registers -clock pclk -cells] {
    dict set apb [get_full_name $cell] 1
}

set lengths {}
set seen    {}
set wrong   {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net     [port_net "scan_in\[$chain\]"]
    set length  0
    set latches 0
    set order   {}
    while 1 {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend wrong "chain $chain breaks after $length flops ([llength $links] links)"
            break
        }
        set link [lindex $links 0]
        if {[string match *dbBTerm* $link]} {
            if {[$link getName] ne "scan_out\[$chain\]"} {
                lappend wrong "chain $chain ends at [$link getName]"
            }
            break
        }
        if {[string match DLL* [[$link getMaster] getName]]} {
            incr latches
            lappend order latch
            set net [[$link findITerm Q] getNet]
            continue
        }
        set name [string map {\\ {}} [$link getName]]
        if {[dict exists $seen $name]} {
            lappend wrong "$name on two chains"
            break
        }
        dict set seen $name $chain
        lappend order [expr {[dict exists $apb $name] ? "pclk" : "clk"}]
        incr length
        set net [[$link findITerm QN] getNet]
    }
    lappend lengths $length
    set last [expr {$chain == $scan_chains - 1}]
    set tail [lsearch -exact $order latch]
    if {$last && ($latches != 1 || [lsearch -exact [lrange $order $tail end] clk] >= 0
            || [lsearch -exact [lrange $order 0 $tail] pclk] >= 0)} {
        lappend wrong "chain $chain does not end with the pclk flops behind one latch"
    } elseif {!$last && ($latches || [lsearch -exact $order pclk] >= 0)} {
        lappend wrong "chain $chain holds pclk flops or a latch"
    }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || $longest > 1.02 * $shortest} {
    lappend wrong "lengths $shortest to $longest"
}
if {[dict size $seen] != $scan} {
    lappend wrong "[expr {$scan - [dict size $seen]}] scan flops on no chain"
}
result scan_chains [expr {![llength $wrong]}] \
    "$scan_chains chains of $shortest to $longest flops: [expr {[llength $wrong] ? [lrange $wrong 0 3] : {whole and balanced}}]"

# ============================================================================
# Pin table
# ============================================================================

# The pins are fixed at the floorplan, so the placed database is held to the
# table that scripts/pin_order.tcl writes from the routed one. PIN_TABLE
# names another table.
set pin_order_procs 1
source scripts/pin_order.tcl
set table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pin_order.rst"}]
if {[catch {pin_rows $block} rows]} {
    set differences [list $rows]
    set rows {}
} else {
    set differences [compare_pin_table $rows $table]
}
set count [llength $differences]
result pin_table [expr {!$count}] "[llength $rows] signal ports against $table:\
    [expr {$count ? "$count [expr {$count == 1 ? {difference} : {differences}}], [join [lrange $differences 0 2] {; }]" : {the same}}]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
