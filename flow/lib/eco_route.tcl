# ============================================================================
# eco_route.tcl
# ECO stage, last step: repeaters for slew and delay cells for hold
# ============================================================================

# Repair at global route estimates a net's wire from its global route. A
# routed wire can come out longer or on a thinner layer, and a two-pin net
# of the reference bus ran 268 um from a BUFx16f to its load at 370 ps of
# slew on the extracted parasitics of run route 6, which no flavour swap
# can mend. This step splits each such wire with repeaters spaced evenly
# between the driver and the load and routes only the nets that it
# changed, in three sessions (ECO_ROUTE_STEP):
#
#   place   takes the pins over the limit that the last ECO pass found on
#           extracted parasitics, inserts the repeaters, puts a delay cell
#           ahead of each hold endpoint that the swaps left under the
#           margin, legalizes only the new cells, plans the changed nets by
#           incremental global route, and writes eco_repeaters.odb and its
#           DEF. A cell at whose pin an earlier attempt's route left a
#           violation is aimed a few rows away.
#   route   a scratch session: the detailed router works over the whole die
#           in every pass, and its memory grows with the routed shapes that
#           it meets (19.5 GB a tenth of the way through a pass that had
#           five nets to route, on this database). So the scratch copy keeps
#           the wires of the nets near the changed nets only, routes the
#           changed nets, and writes their wires to a text file.
#   splice  reads eco_repeaters.odb again, writes the wires into it, checks
#           every net, and saves the ECO stage's database with the slew
#           report of its extracted parasitics. The router's own rule check
#           then reads the changed nets' region on the real neighbours, and
#           exits with status 3 when it finds markers, which the stage
#           routes again around (see the Makefile).

source flow/lib/init.tcl
source flow/lib/swaps.tcl
set start [clock milliseconds]
set step  $::env(ECO_ROUTE_STEP)
set wires_file $build/reports/eco_route_wires.txt
set nets_file  $build/reports/eco_route_nets.txt
set guides_file $build/reports/eco_route.guide
set scratch_def $build/reports/eco_route_scratch.def
set keepouts_file $build/reports/eco_route_keepouts.txt
set moves_file $build/reports/eco_route_moves.txt
set cells_file $build/reports/eco_route_cells.txt
set left_file $build/reports/eco_route_left.txt
set ripped_file $build/reports/eco_route_ripped.txt
set sides_file $build/reports/eco_route_sides.txt
file mkdir $build/reports

proc prepare_timing {} {
    set_kit_rc
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
    set_dont_use $::dont_use
}

# After the parasitics, since the port budgets count from the register
# nearest the mean clock arrival that they give (see flow/lib/eco.tcl)
proc read_port_constraints {} {
    set ::clock_tree_built 1
    read_constraints func
}

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

# A held net that may lose its wire: a signal net of at most eight cell
# pins, no port, no clock pin or gated clock and no non-default rule
proc rippable {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
            || [llength [$net getITerms]] > 8 || [$net getNonDefaultRule] ne "NULL"} {
        return 0
    }
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "GCLK"} {
            return 0
        }
    }
    return 1
}

proc signal_nets_without_wires {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# A box against a few windows
proc near {box windows} {
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x0
                && [lindex $box 1] <= $y1 && [lindex $box 3] >= $y0} {
            return 1
        }
    }
    return 0
}

# Boxes as a set of square bins, so that a shape is tested against
# thousands of boxes at once. The test errs by up to a bin on the side of
# a hit.
proc fill_bins {var boxes size} {
    upvar #0 $var bins
    array unset bins
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
            for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
                set bins($i,$j) 1
            }
        }
    }
}

proc in_bins {var box size} {
    upvar #0 $var bins
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
        for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
            if {[info exists bins($i,$j)]} {
                return 1
            }
        }
    }
    return 0
}

# The shapes of a net's wire as DEF draws them: {layer x0 y0 x1 y1} for a
# segment (the layer's width, and at each end the point's own extension,
# half the width by default) and {via x y} for a via.
proc wire_boxes {net} {
    set tech    [ord::get_db_tech]
    set wire    [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set layer ""
    set x ""
    set y ""
    set boxes {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_SHORT {
                # A short joins the new path to an earlier point with
                # no metal between: the path starts at its next point.
                set layer [$decoder getLayer]
                set x ""
            } \
            $odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set junction [$decoder getJunctionValue]
                if {![dict exists $points $junction]} {
                    error "eco route: junction $junction of [$net getName] joins no point"
                }
                lassign [dict get $points $junction] x y
                set ext [expr {[$layer getWidth] / 2}]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set half [expr {[$layer getWidth] / 2}]
                if {$op == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] nx ny
                    set next_ext $half
                } else {
                    lassign [$decoder getPoint_ext] nx ny next_ext
                }
                if {$x ne ""} {
                    # Each end reaches its own extension along the
                    # wire and half the width across it.
                    if {$y == $ny} {
                        set ends [expr {$x <= $nx ? [list $x $ext $nx $next_ext] : [list $nx $next_ext $x $ext]}]
                        lassign $ends low low_ext high high_ext
                        lappend boxes [list $layer [expr {$low - $low_ext}] [expr {$y - $half}] \
                            [expr {$high + $high_ext}] [expr {$y + $half}]]
                    } elseif {$x == $nx} {
                        set ends [expr {$y <= $ny ? [list $y $ext $ny $next_ext] : [list $ny $next_ext $y $ext]}]
                        lassign $ends low low_ext high high_ext
                        lappend boxes [list $layer [expr {$x - $half}] [expr {$low - $low_ext}] \
                            [expr {$x + $half}] [expr {$high + $high_ext}]]
                    } else {
                        error "eco route: a diagonal segment in [$net getName]"
                    }
                }
                set x $nx
                set y $ny
                set ext $next_ext
                dict set points [$decoder getJunctionId] [list $x $y]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                lappend boxes [list $via $x $y]
                dict set points [$decoder getJunctionId] [list $x $y]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set ext [expr {[$layer getWidth] / 2}]
            } \
            $odb::dbWireDecoder_RECT {
                # The decoder's patch rectangles cannot be read from
                # Tcl. The router's patches reach at most 34 nm from
                # their point here, so a box of 1.5 pitches around the
                # point stands for the patch.
                set reach [expr {3 * [$layer getPitch] / 2}]
                lappend boxes [list $layer [expr {$x - $reach}] [expr {$y - $reach}] \
                    [expr {$x + $reach}] [expr {$y + $reach}]]
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM - \
            $odb::dbWireDecoder_RULE {
            } \
            default {
                error "eco route: wire entry $op of [$net getName] is not handled"
            }
    }
    return $boxes
}

# The routing statements of the named nets in a DEF, one string a net
proc def_net_blocks {file names} {
    set stream [open $file]
    set blocks {}
    set name ""
    set in_nets 0
    while {[gets $stream line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {$name eq "" && [regexp {^\s*- (\S+) } $line -> found] && $found in $names} {
            set name $found
            set text ""
        }
        if {$name ne ""} {
            append text [string trim $line] " "
            if {[regexp {;\s*$} $line]} {
                dict set blocks $name [string trim $text]
                set name ""
            }
        }
    }
    close $stream
    foreach name $names {
        if {![dict exists $blocks $name]} {
            error "eco route: net $name is not in $file"
        }
    }
    return $blocks
}

# The router's rule check over each changed net's guides and 2 um around
# them, on the database as spliced. Returns the markers that touch a
# changed net, a list of layer and box each, and stops on any other.
proc check_changed_nets {changed} {
    set block  [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set stream [open $::guides_file]
    set boxes {}
    set name ""
    while {[gets $stream line] >= 0} {
        if {$line in {( )}} {
            continue
        }
        if {[llength $line] == 1} {
            set name $line
            continue
        }
        lassign $line x0 y0 x1 y1
        if {![dict exists $boxes $name]} {
            dict set boxes $name [list $x0 $y0 $x1 $y1]
        }
        lassign [dict get $boxes $name] bx0 by0 bx1 by1
        dict set boxes $name [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] \
            [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
    close $stream

    set markers {}
    set index 0
    set ::markers_elsewhere 0
    foreach name $changed {
        if {![dict exists $boxes $name]} {
            error "eco route: $name has no guides in $::guides_file"
        }
        lassign [dict get $boxes $name] x0 y0 x1 y1
        set report $::build/reports/eco_route_check_$index.rpt
        file delete $report
        drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
            -output_file $report -marker_name eco_route_check_$index
        if {![file exists $report]} {
            error "eco route: the rule check of $name wrote no report"
        }
        set stream [open $report]
        set text [read $stream]
        close $stream
        set found [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
        if {[llength $found] / 8 != [regexp -all {violation type:} $text]} {
            error "eco route: $report not read"
        }
        foreach {all rule sources bx0 by0 bx1 by1 layer} $found {
            set nets [lmap source $sources {regsub {^net:} $source {}}]
            # Shapes that the box cuts give markers of their own, which
            # sign-off judges on the whole die.
            if {![llength [lmap net $nets {expr {$net in $changed ? $net : [continue]}}]]} {
                incr ::markers_elsewhere
                continue
            }
            puts "eco route: $rule on $layer at ($bx0, $by0) ($bx1, $by1) between $nets"
            set dbu [$block getDbUnitsPerMicron]
            lappend markers [list $layer {*}[lmap value [list $bx0 $by0 $bx1 $by1] \
                {expr {int(round($value * $dbu))}}]]
        }
        incr index
    }
    puts "eco route: rule check left alone $::markers_elsewhere markers that touch no changed net"
    return [lsort -unique $markers]
}

# ============================================================================
# Step place
# ============================================================================

if {$step eq "place"} {
    # The pins come from the last ECO pass, which read them on extracted
    # parasitics. Extraction orders the wires of the database it runs on,
    # which drops the router's patches, so this session extracts nothing.
    load_stage eco {SS FF}
    set block [ord::get_db_block]
    prepare_timing
    if {$::env(ECO_ROUTE_ATTEMPT) == 1} {
        file delete $keepouts_file $moves_file $left_file $ripped_file $sides_file
    }

    # A new cell at whose pin the scratch router left a violation in an
    # earlier attempt is aimed a few rows away, first above, then below.
    set moves {}
    if {[file exists $moves_file]} {
        set stream [open $moves_file]
        foreach line [lsearch -all -inline -not [split [read $stream] \n] {}] {
            dict set moves {*}$line
        }
        close $stream
    }
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    proc aimed {key y} {
        if {![dict exists $::moves $key]} {
            return $y
        }
        set rows [lindex {0 4 -4 8 -8} [dict get $::moves $key]]
        puts "eco route: $key is aimed $rows rows away"
        return [expr {$y + $rows * $::row_height}]
    }
    set cell_keys {}

    set stream [open $build/reports/eco_slew_violators.txt]
    set violators [lsearch -all -inline -not [split [read $stream] \n] {}]
    close $stream
    puts "eco route: [llength $violators] pins over the slew limit: $violators"

    # The timing reads the extracted parasitics of the first ECO pass, which
    # the swaps left valid. A wire near the limit from a buffer to its one
    # load gets repeaters too, since new repeaters' wires couple onto their
    # neighbours on the bus.
    set eco_margins_only 1
    source flow/$::env(BLOCK)/eco.tcl
    foreach corner {SS FF} {
        read_spef -corner $corner $build/reports/eco.spef
    }
    read_port_constraints
    time_crossing_hold
    set_max_transition $eco_slew_limit [current_design]
    set near {}
    foreach name [slew_violators] {
        set pin [sta::sta_to_db_pin [get_pins $name]]
        set net [$pin getNet]
        if {$name ni $violators && [$pin isInputSignal]
                && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
            lappend near $name
        }
    }
    puts "eco route: [llength $near] more pins over $eco_slew_limit ps: $near"
    set unrouted_before [signal_nets_without_wires $block]
    if {[llength $unrouted_before]} {
        error "eco route: nets without wires before the repeaters: [lrange $unrouted_before 0 4]"
    }

    # Longest wire that one repeater drives here. The bus's own repeaters
    # from repair at global route stand up to about 110 um apart within
    # the limit.
    set repeater_span 120.0
    set dbu [$block getDbUnitsPerMicron]

    # Every cell keeps its place: the legalizer moves only the repeaters.
    set status {}
    set places {}
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
        dict set places [$inst getName] [$inst getLocation]
    }

    proc cell_driver {net name} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} {
            error "eco route: net [$net getName] of $name has no cell driver"
        }
        return $driver
    }

    # Loads of one net that break the limit together do not take a repeater
    # each. In run route 12 a repeater at each of 45 loads of one BUFx3 net,
    # and in run route 13 one repeater shared by them, left the scratch
    # route with 24 and 19 violations, every one among the rerouted load
    # pins of such a net. The driver of such a net is made larger instead:
    # it takes the smallest larger buffer of its flavour under which, on
    # the present wires, every load of its output and input nets is under
    # the step's limit and no load loses setup or hold past the stage's
    # margins. In run route 15 a BUFx2 drove 32 clock-gate enables over
    # 33 fF of wire, 4 of them at up to 322.8 ps. A net whose loads an
    # earlier route could not reach stays on its wire, and sign-off lists
    # it.
    set left {}
    if {[file exists $left_file]} {
        set stream [open $left_file]
        set left [lsearch -all -inline -not [split [read $stream] \n] {}]
        close $stream
    }
    set by_net {}
    foreach name $violators {
        set load [sta::sta_to_db_pin [get_pins $name]]
        if {$load eq "NULL" || ![$load isInputSignal]} {
            error "eco route: $name is not an input pin of a cell"
        }
        dict lappend by_net [[$load getNet] getName] $name
    }
    proc load_figures {pins} {
        set slew  0.0
        set setup 1e9
        set hold  1e9
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
            set value [get_property $pin slack_max]
            if {$value ne "" && abs($value) < 1e6} {
                set setup [expr {min($setup, $value)}]
            }
            set value [get_property $pin slack_min]
            if {$value ne "" && abs($value) < 1e6} {
                set hold [expr {min($hold, $value)}]
            }
        }
        return [list $slew $setup $hold]
    }
    # The sites by which a resized driver can move along its row so that its
    # pin (Y or A) covers every point at which the routed wire meets the old
    # pin, on a bar of the same width at the same place; empty where none
    # within four sites is free.
    proc keep_pin_wire {inst old_master net term} {
        set block [ord::get_db_block]
        set new_master [$inst getMaster]
        lassign [$inst getLocation] x0 y0
        $inst swapMaster $old_master
        set old_rects {}
        foreach geometry [[$inst findITerm $term] getGeometries] {
            set rect [lindex $geometry 1]
            lappend old_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        $inst swapMaster $new_master
        set points {}
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] px py
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] px py
            } else {
                continue
            }
            set on {}
            foreach rect $old_rects {
                lassign $rect rx0 ry0 rx1 ry1
                if {$px >= $rx0 && $px <= $rx1 && $py >= $ry0 && $py <= $ry1} {
                    lappend on $rect
                }
            }
            if {[llength $on]} {
                lappend points [list $px $py $on]
            }
        }
        if {![llength $points]} {
            return ""
        }

        set site   [[$new_master getSite] getWidth]
        set width  [$new_master getWidth]
        set height [$new_master getHeight]
        set reach  [expr {5 * $site + $width}]
        set others {}
        foreach other [$block getInsts] {
            set box [$other getBBox]
            if {$other ne $inst && [$box yMax] > $y0 && [$box yMin] < $y0 + $height
                    && [$box xMax] > $x0 - $reach && [$box xMin] < $x0 + $reach} {
                lappend others [list [$box xMin] [$box xMax]]
            }
        }
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y0} {
                lappend rows [list [$box xMin] [$box xMax]]
            }
        }
        foreach step {0 -1 1 -2 2 -3 3 -4 4} {
            set x [expr {$x0 + $step * $site}]
            set fits 0
            foreach row $rows {
                lassign $row rx0 rx1
                if {$x >= $rx0 && $x + $width <= $rx1} {
                    set fits 1
                }
            }
            foreach other $others {
                lassign $other ox0 ox1
                if {$ox0 < $x + $width && $ox1 > $x} {
                    set fits 0
                }
            }
            if {!$fits} {
                continue
            }
            $inst setLocation $x $y0
            set new_rects {}
            foreach geometry [[$inst findITerm $term] getGeometries] {
                set rect [lindex $geometry 1]
                lappend new_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
            set covered 1
            foreach point $points {
                lassign $point px py on
                set found 0
                foreach old $on {
                    lassign $old ox0 oy0 ox1 oy1
                    foreach new $new_rects {
                        lassign $new nx0 ny0 nx1 ny1
                        if {$ox1 - $ox0 <= $oy1 - $oy0} {
                            set same [expr {$nx0 == $ox0 && $nx1 == $ox1 && $ny0 <= $py && $ny1 >= $py}]
                        } else {
                            set same [expr {$ny0 == $oy0 && $ny1 == $oy1 && $nx0 <= $px && $nx1 >= $px}]
                        }
                        if {$same} {
                            set found 1
                        }
                    }
                }
                if {!$found} {
                    set covered 0
                }
            }
            if {$covered} {
                return $step
            }
        }
        $inst setLocation $x0 $y0
        return ""
    }

    set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set grouped  {}
    set resized  {}
    set kept     {}
    set kept_term {}
    set far_nets {}
    set sides {}
    if {[file exists $sides_file]} {
        set stream [open $sides_file]
        set sides [lsearch -all -inline -not [split [read $stream] \n] {}]
        close $stream
    }
    dict for {net_name names} $by_net {
        if {[llength $names] < 2} {
            continue
        }
        foreach name $names {
            dict set grouped $name 1
        }
        set net    [$block findNet $net_name]
        set driver [cell_driver $net [lindex $names 0]]
        set inst   [$driver getInst]
        set master [$inst getMaster]
        puts [format "eco route: %d loads of %s, driven by %s %s, are over the slew limit" [llength $names] \
            $net_name [$inst getName] [$master getName]]
        if {$net_name in $left} {
            puts "eco route: $net_name stays on its wire, since an earlier route could not reach its loads"
            continue
        }
        if {![regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> size flavour]
                || [lsearch $buffer_sizes $size] < 0} {
            puts "eco route: $net_name stays on its wire, since [$master getName] drives it"
            continue
        }
        set pins {}
        foreach term {Y A} {
            set term_net [get_nets -of_objects [get_pins [$inst getName]/$term]]
            lappend pins {*}[get_pins -of_objects $term_net -filter "direction == input"]
        }
        lassign [load_figures $pins] slew_before setup_before hold_before
        set setup_floor [expr {min($setup_before, $eco_setup_margin)}]
        set hold_floor  [expr {min($hold_before, $eco_hold_margin)}]
        set chosen ""
        foreach larger [lrange $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}] end] {
            set candidate [[ord::get_db] findMaster ${larger}_ASAP7_75t_$flavour]
            if {$candidate eq "NULL"} {
                continue
            }
            $inst swapMaster $candidate
            lassign [load_figures $pins] slew setup hold
            puts [format "eco route: %s as %s, loads at %.1f ps of slew, setup %.1f and hold %.1f ps" \
                [$inst getName] [$candidate getName] $slew $setup $hold]
            if {$slew < $eco_slew_limit && $setup >= $setup_floor && $hold >= $hold_floor} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            $inst swapMaster $master
            lappend far_nets [list $net_name [$inst getName] $size $slew_before]
            continue
        }

        # A larger buffer whose output pin, moved by a few sites in its row,
        # covers every point at which the routed wire meets the old pin keeps
        # that wire, so only its input net is routed again. Where an earlier
        # attempt could not route that input net, or no such place exists,
        # an input pin that covers the input wire keeps that wire instead,
        # and only the output net is routed again. In run route 15 the input
        # net of the BUFx2 of 32 clock-gate enables met a held scan-enable
        # net of 40 pins at an old load pin, and the input pin of BUFx3 is
        # that of BUFx2.
        set shift ""
        if {$net_name ni $sides} {
            set shift [keep_pin_wire $inst $master $net Y]
            set term Y
        }
        if {$shift eq ""} {
            set input_net [[$inst findITerm A] getNet]
            set shift [keep_pin_wire $inst $master $input_net A]
            set term A
        }
        if {$shift ne ""} {
            lappend kept [$inst getName]
            dict set kept_term [$inst getName] $term
            dict set places [$inst getName] [$inst getLocation]
            dict set cell_keys [$inst getName] [list [expr {$term eq "Y" ? "kept" : "kept_input"}] $net_name]
            puts [format "eco route: %s from %s to %s, %d sites along its row, keeps the wire of %s" [$inst getName] \
                [$master getName] [$chosen getName] $shift [[[$inst findITerm $term] getNet] getName]]
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation $x [aimed [list resize $net_name] $y]
        lappend resized [$inst getName]
        dict set cell_keys [$inst getName] [list resize $net_name]
        puts [format "eco route: %s from %s to %s for the loads of %s" [$inst getName] [$master getName] \
            [$chosen getName] $net_name]
    }

    # The incremental global route plans the nets whose pins change from
    # here on. A resized driver's nets are handed to it by connecting their
    # pins again.
    global_route -start_incremental
    set added {}
    foreach name [concat $resized $kept] {
        set inst [$block findInst $name]
        foreach term [expr {$name in $kept ? ([dict get $kept_term $name] eq "Y" ? {A} : {Y}) : {A Y}}] {
            set pin [$inst findITerm $term]
            set net [$pin getNet]
            $pin disconnect
            $pin connect $net
        }
    }

    # Held nets that an earlier attempt's route met at an old pin of a
    # changed net lose their wires too, and are routed with the changed
    # nets (see the route step).
    set ripped {}
    if {[file exists $ripped_file]} {
        set stream [open $ripped_file]
        set ripped [lsearch -all -inline -not [split [read $stream] \n] {}]
        close $stream
    }
    foreach name $ripped {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            error "eco route: $name is no net with cell pins"
        }
        set pin [lindex [$net getITerms] 0]
        $pin disconnect
        $pin connect $net
        puts "eco route: $name is routed again with the changed nets"
    }

    # Where the wire itself is too long for any size, the loads over the
    # limit take one repeater, halfway from the driver to their centre, in
    # the driver's size and the regular flavour.
    foreach entry $far_nets {
        lassign $entry net_name name size slew_before
        set driver [[$block findInst $name] findITerm Y]
        set far {}
        set x1 0.0
        set y1 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
            if {[get_property $pin slew_max] >= $eco_slew_limit} {
                lappend far $pin
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                set x1 [expr {$x1 + $x}]
                set y1 [expr {$y1 + $y}]
            }
        }
        lassign [$driver getAvgXY] found x0 y0
        set x1 [expr {$x1 / [llength $far]}]
        set y1 [expr {$y1 / [llength $far]}]
        set x [expr {($x0 + $x1) / 2.0}]
        set y [aimed [list repeater $net_name 1] [expr {($y0 + $y1) / 2.0}]]
        set buffer [sta::sta_to_db_inst [insert_buffer \
            -buffer_cell [lindex [get_lib_cells */${size}_ASAP7_75t_R] 0] \
            -net [get_nets -of_objects [get_pins $name/Y]] -load_pins $far \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_repeater -net_name eco_repeater_net]]
        if {$buffer eq "NULL" || ![string match eco_repeater* [$buffer getName]]} {
            error "eco route: no repeater was inserted ahead of the far loads of $net_name"
        }
        lappend added [$buffer getName]
        dict set cell_keys [$buffer getName] [list repeater $net_name 1]
        puts [format "eco route: no larger buffer takes the loads of %s under %.0f ps (%.1f ps now), so %d of them take %s %s" \
            $net_name $eco_slew_limit $slew_before [llength $far] [$buffer getName] ${size}_ASAP7_75t_R]
    }

    foreach name [concat $violators $near] {
        if {[dict exists $grouped $name]} {
            continue
        }
        if {$name in $left} {
            puts "eco route: $name stays on its wire, since an earlier route could not reach it"
            continue
        }
        set load [sta::sta_to_db_pin [get_pins $name]]
        if {$load eq "NULL" || ![$load isInputSignal]} {
            error "eco route: $name is not an input pin of a cell"
        }
        set net [$load getNet]
        set driver [cell_driver $net $name]
        set drive_master [[$driver getInst] getMaster]
        if {![regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L|R)$} [$drive_master getName] -> size]} {
            if {$name in $near} {
                puts "eco route: $name is left alone, since [$drive_master getName] drives it"
                continue
            }
            error "eco route: [$net getName] is driven by [$drive_master getName], not a buffer"
        }
        # The repeaters are the driver's size, in the regular flavour: the
        # wires that break the limit here lie on paths with slack to spare.
        set cell ${size}_ASAP7_75t_R
        lassign [$driver getAvgXY] found x0 y0
        lassign [$load getAvgXY] found x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set count  [expr {max(1, int(ceil($length / $repeater_span)) - 1)}]
        puts [format "eco route: %s, %.1f um from %s, takes %d %s" $name $length \
            [[$driver getInst] getName] $count $cell]
        # From the load back to the driver, each repeater drives the one after
        set loads [list $name]
        set violator $name
        for {set i $count} {$i >= 1} {incr i -1} {
            set x [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}]
            set y [aimed [list repeater $violator $i] [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]]
            # The command appends a number to the names that it is given.
            set buffer [sta::sta_to_db_inst [insert_buffer \
                -buffer_cell [lindex [get_lib_cells */$cell] 0] \
                -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $loads] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_repeater -net_name eco_repeater_net]]
            if {$buffer eq "NULL" || ![string match eco_repeater* [$buffer getName]]} {
                error "eco route: no repeater was inserted ahead of $name"
            }
            set buffer [$buffer getName]
            lappend added $buffer
            dict set cell_keys $buffer [list repeater $violator $i]
            set loads [list $buffer/A]
            set name $buffer/A
        }
    }

    # Hold endpoints that no flavour swap could mend get a delay cell just
    # ahead of the pin, whose new net carries the pin's load alone. Each
    # cell grows while hold is short and setup keeps its margin. The scan
    # inputs are timed too, as in the swap passes.
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    set delay_cells [lmap name $hold_cells {lindex [get_lib_cells */$name] 0}]
    set hold_aim [expr {$eco_hold_margin + 2.0}]
    set path_ends [find_timing_paths -path_delay min -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin]
    set endpoints {}
    foreach path_end $path_ends {
        set pin [[$path_end vertex] pin]
        if {[$pin is_top_level_port]} {
            error "eco route: hold at port [get_full_name $pin] is [format %.1f [$path_end slack]] ps"
        }
        lappend endpoints [get_full_name $pin]
    }
    puts "eco route: [llength $endpoints] hold endpoints under $eco_hold_margin ps: $endpoints"
    foreach name [lsort -unique $endpoints] {
        set before [get_property [get_pins $name] slack_min]
        lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
        set y [aimed [list hold $name] $y]
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] \
            -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold -net_name eco_hold_net]
        set inst [sta::sta_to_db_inst $buffer]
        if {$inst eq "NULL" || ![string match eco_hold* [$inst getName]]} {
            error "eco route: no delay cell was inserted ahead of $name"
        }
        foreach cell [lrange $delay_cells 1 end] {
            if {[get_property [get_pins $name] slack_min] >= $hold_aim} {
                break
            }
            set master [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [get_name $cell]]
            if {[get_property [get_pins $name] slack_max] < $eco_setup_margin} {
                $inst swapMaster $master
                break
            }
        }
        lappend added [$inst getName]
        dict set cell_keys [$inst getName] [list hold $name]
        puts [format "eco route: %s, hold %.1f ps, takes %s, hold %.1f and setup %.1f ps" $name $before \
            [[$inst getMaster] getName] [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
    }
    set_case_analysis 0 [get_ports scan_en]

    # A resized driver may move in legalization, and only it.
    if {[llength $added] || [llength $resized] || [llength $kept]} {
        foreach inst [$block getInsts] {
            if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
                    && [$inst getName] ni $resized} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $status $name]} {
                $inst setPlacementStatus [dict get $status $name]
                if {$name ni $resized && [$inst getLocation] ne [dict get $places $name]} {
                    error "eco route: $name moved in legalization"
                }
            }
        }
        foreach name [concat $added $resized $kept] {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            puts [format "eco route: %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        check_placement -verbose
    }
    global_route -end_incremental -allow_congestion

    # The incremental global route dropped the wires of the changed nets,
    # and only of them.
    set changed [signal_nets_without_wires $block]
    set stream [open $nets_file w]
    puts $stream [join $changed \n]
    close $stream
    puts "eco route: [llength $added] repeaters placed, [expr {[llength $resized] + [llength $kept]}] drivers resized, [llength $changed] nets to route: $changed"
    set new_cells [expr {[llength $added] + [llength $resized] + [llength $kept]}]
    if {$new_cells && [llength $changed] > 2 * $new_cells + 2 + [llength $ripped]} {
        error "eco route: [llength $changed] nets lost their wires for $new_cells new or resized cells"
    }
    foreach name $ripped {
        if {$name ni $changed} {
            error "eco route: $name kept its wires, but was to be routed again"
        }
    }
    foreach name [concat $resized $kept] {
        foreach pin [[$block findInst $name] getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set routed_again [expr {$name ni $kept || [[$pin getMTerm] getName] ne [dict get $kept_term $name]}]
            if {$routed_again && [$net getName] ni $changed} {
                error "eco route: [$net getName] kept its wires after its cell $name was resized"
            }
            if {!$routed_again && [$net getName] in $changed} {
                error "eco route: [$net getName] lost the wires that its resized driver $name was placed to keep"
            }
        }
    }
    set stream [open $cells_file w]
    dict for {name key} $cell_keys {
        puts $stream [list $name $key]
    }
    close $stream
    foreach name $changed {
        if {![llength [[$block findNet $name] getGuides]]} {
            error "eco route: $name has no global route guides"
        }
    }
    save_stage eco_repeaters

    # The scratch copy is read from a DEF: the router, run on a database
    # read from an .odb that an earlier route left its pin access points
    # in, crashed while writing its own back.
    write_def $build/eco_repeaters.def
    set stream [open $guides_file w]
    foreach name $changed {
        puts $stream "$name\n("
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $stream ")"
    }
    close $stream
}

# ============================================================================
# Step route
# ============================================================================

if {$step eq "route"} {
    read_lefs
    read_def $build/eco_repeaters.def
    set block [ord::get_db_block]
    set stream  [open $nets_file]
    set changed [lsearch -all -inline -not [split [read $stream] \n] {}]
    close $stream
    if {![llength $changed]} {
        close [open $wires_file w]
        puts "eco route: no net to route"
        exit
    }
    read_guides $guides_file

    # The changed nets' guides, widened by a margin that covers every
    # spacing rule of the kit, bound the part of the die whose wires stay.
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set windows {}
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
            error "eco route: net $name has no guides"
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
    fill_bins window_bins $windows $bin_size

    # The router takes up every regular wire that it meets again, so every
    # other net loses its wire in the copy, and a net with shapes inside
    # the windows becomes a special net whose shapes there stand as
    # special wires that the router leaves alone. A segment is drawn as
    # DEF draws it: the layer's width, and at each end the point's own
    # extension, half the width by default. The clock tree's non-default
    # rules keep the default widths and double only the spacing, which
    # these obstacles do not carry.
    proc hold_net {net} {
        set boxes [wire_boxes $net]
        odb::dbWire_destroy [$net getWire]
        set swire ""
        set count 0
        foreach box $boxes {
            if {[llength $box] == 3} {
                lassign $box via x y
                set bounds [list $x $y $x $y]
            } else {
                set bounds [lrange $box 1 4]
            }
            if {![in_bins window_bins $bounds $::bin_size]} {
                continue
            }
            if {$swire eq ""} {
                $net setSpecial
                set swire [odb::dbSWire_create $net ROUTED]
            }

            if {[llength $box] == 3} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire {*}$box NONE
            }
            incr count
        }
        return $count
    }

    set held 0
    set shapes 0
    set dropped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $changed || [$net getWire] eq "NULL"} {
            continue
        }
        set count [hold_net $net]
        if {$count} {
            incr shapes $count
            incr held
        } else {
            incr dropped
        }
    }
    puts "eco route: scratch copy holds $shapes shapes of $held nets as special wires and drops the wires of $dropped nets after [elapsed $start] min"

    # The router does not hold corner spacing against special wires, so
    # the markers that the check after an earlier splice found here become
    # obstructions, widened by half the layer's width on every side.
    if {[file exists $keepouts_file]} {
        set stream [open $keepouts_file]
        foreach line [lsearch -all -inline -not [split [read $stream] \n] {}] {
            lassign $line name x0 y0 x1 y1
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL" || [llength $line] != 5} {
                error "eco route: keep-out '$line' not read"
            }
            set grow [expr {[$layer getWidth] / 2}]
            odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
                [expr {$x1 + $grow}] [expr {$y1 + $grow}]
            puts "eco route: keep-out on $name at ($x0 $y0) ($x1 $y1)"
        }
        close $stream
    }

    # A block read from DEF has no top routing layer, so the router took
    # M8 for 4 um of a repeater net in the release 1.3 run, although the
    # guides stop at M7. In runs route 11 and 15 the count settled within
    # six passes, and the remaining passes changed nothing.
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    set_thread_count $route_threads
    detailed_route \
        -output_drc  $build/reports/eco_route_drc.rpt \
        -droute_end_iter 10 \
        -verbose 1
    set_thread_count $threads

    # A violation that the router leaves within 1 um of a new cell's pin
    # moves that cell (see the place step), since a keep-out there only
    # moved the fault to the next held wire in run route 11. Any other
    # violation between a changed net and a held shape becomes a keep-out.
    # The stage then places and routes again.
    if {[file size $build/reports/eco_route_drc.rpt] > 0} {
        set cells {}
        set stream [open $cells_file]
        foreach line [lsearch -all -inline -not [split [read $stream] \n] {}] {
            dict set cells {*}$line
        }
        close $stream
        set moves {}
        if {[file exists $moves_file]} {
            set stream [open $moves_file]
            foreach line [lsearch -all -inline -not [split [read $stream] \n] {}] {
                dict set moves {*}$line
            }
            close $stream
        }
        set moved {}
        set left {}
        if {[file exists $left_file]} {
            set stream [open $left_file]
            set left [lsearch -all -inline -not [split [read $stream] \n] {}]
            close $stream
        }
        set ripped {}
        if {[file exists $ripped_file]} {
            set stream [open $ripped_file]
            set ripped [lsearch -all -inline -not [split [read $stream] \n] {}]
            close $stream
        }
        set ripped_next {}
        set sides {}
        if {[file exists $sides_file]} {
            set stream [open $sides_file]
            set sides [lsearch -all -inline -not [split [read $stream] \n] {}]
            close $stream
        }
        proc leave_or_turn {key} {
            lassign $key kind net_name
            if {$kind eq "kept" && $net_name ni $::sides} {
                lappend ::sides $net_name
                puts "eco route: the driver of $net_name keeps its input wire in the next attempt"
            } elseif {$net_name ni $::left} {
                lappend ::left $net_name
                puts "eco route: $net_name stays on its wire in the next attempt"
            }
        }
        set stream [open $build/reports/eco_route_drc.rpt]
        set text [read $stream]
        close $stream
        set found [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
        if {[llength $found] / 8 != [regexp -all {violation type:} $text]} {
            error "eco route: $build/reports/eco_route_drc.rpt not read"
        }
        set dbu [$block getDbUnitsPerMicron]
        set stream [open $keepouts_file a]
        foreach {all rule sources bx0 by0 bx1 by1 layer} $found {
            set nets [lmap source $sources {regsub {^net:} $source {}}]
            if {![llength [lmap net $nets {expr {$net in $changed ? $net : [continue]}}]]} {
                error "eco route: the router left $rule on $layer between $nets, none of them changed"
            }
            puts "eco route: the router left $rule on $layer at ($bx0, $by0) ($bx1, $by1) between $nets"
            set x [expr {($bx0 + $bx1) / 2.0 * $dbu}]
            set y [expr {($by0 + $by1) / 2.0 * $dbu}]
            set nearest ""
            set reach $dbu
            foreach net $nets {
                if {$net ni $changed} {
                    continue
                }
                foreach iterm [[$block findNet $net] getITerms] {
                    set inst [[$iterm getInst] getName]
                    if {![dict exists $cells $inst]} {
                        continue
                    }
                    set box [$iterm getBBox]
                    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
                    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
                    if {hypot($dx, $dy) < $reach} {
                        set reach [expr {hypot($dx, $dy)}]
                        set nearest $inst
                    }
                }
            }
            # A driver that was placed to keep its output wire cannot move,
            # so the next attempt keeps its input wire instead, and after
            # that its net stays on its wire.
            if {$nearest ne "" && [lindex [dict get $cells $nearest] 0] in {kept kept_input}} {
                leave_or_turn [dict get $cells $nearest]
                continue
            }
            if {$nearest ne ""} {
                if {$nearest ni $moved} {
                    lappend moved $nearest
                    dict incr moves [dict get $cells $nearest]
                    puts "eco route: $nearest ([dict get $cells $nearest]) is placed again"
                }
                continue
            }

            # A violation within 1 um of an old cell's pin on a repeater's
            # nets, or on the nets of a resized driver: the new wire cannot
            # reach that pin among the held wires, and a keep-out there made
            # the next attempt worse in run route 13, so the next attempt
            # leaves that load, or that net, on its own wire.
            set load ""
            foreach net $nets {
                if {$net ni $changed} {
                    continue
                }
                # The net is a repeater's output or input, or either net of
                # a resized driver. In run route 15 the input net of the
                # repeater on wire22105 met a held wire at its old driver's
                # pin three times, 0.1 to 0.2 um further on after each
                # keep-out.
                set key ""
                foreach iterm [[$block findNet $net] getITerms] {
                    set inst [[$iterm getInst] getName]
                    if {![dict exists $cells $inst]} {
                        continue
                    }
                    set cell_key [dict get $cells $inst]
                    if {[lindex $cell_key 0] in {resize kept kept_input repeater}} {
                        set key $cell_key
                    }
                }
                if {$key eq ""} {
                    continue
                }
                foreach iterm [[$block findNet $net] getITerms] {
                    if {[dict exists $cells [[$iterm getInst] getName]]} {
                        continue
                    }
                    set box [$iterm getBBox]
                    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
                    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
                    if {hypot($dx, $dy) < $dbu} {
                        set load [lindex $key 1]
                    }
                }
            }
            # The held nets at that pin are routed again with the changed
            # nets in the next attempt, as long as they are short signal
            # nets that no earlier attempt routed again. Otherwise the
            # load, or the net, stays on its wire.
            if {$load ne ""} {
                set others {}
                foreach net $nets {
                    if {$net ni $changed} {
                        lappend others $net
                    }
                }
                set movable [expr {[llength $others] > 0}]
                foreach net $others {
                    if {$net in $ripped || ![rippable [$block findNet $net]]} {
                        set movable 0
                    }
                }
                if {$movable} {
                    foreach net $others {
                        if {$net ni $ripped_next} {
                            lappend ripped_next $net
                            puts "eco route: $net is routed again in the next attempt"
                        }
                    }
                    continue
                }
                if {[lindex $key 0] in {kept kept_input}} {
                    leave_or_turn $key
                } elseif {$load ni $left} {
                    lappend left $load
                    puts "eco route: $load stays on its wire in the next attempt"
                }
                continue
            }
            puts $stream [list $layer {*}[lmap value [list $bx0 $by0 $bx1 $by1] {expr {int(round($value * $dbu))}}]]
        }
        close $stream
        set stream [open $left_file w]
        puts $stream [join $left \n]
        close $stream
        set stream [open $ripped_file w]
        puts $stream [join [concat $ripped $ripped_next] \n]
        close $stream
        set stream [open $sides_file w]
        puts $stream [join $sides \n]
        close $stream
        set stream [open $moves_file w]
        dict for {key count} $moves {
            if {$count > 4} {
                error "eco route: $key was moved four times"
            }
            puts $stream [list $key $count]
        }
        close $stream
        exit 3
    }

    # Each changed net's wire, one decoded entry a line. The decoder's
    # patch rectangles cannot be read from Tcl, so they come from the DEF of
    # the scratch copy, in the order in which the DEF writer decodes them.
    write_def $scratch_def
    set blocks [def_net_blocks $scratch_def $changed]
    set stream [open $wires_file w]
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            error "eco route: the router left $name without wires"
        }
        set rects [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} [dict get $blocks $name]]
        puts $stream "NET $name"
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            set id [$decoder getJunctionId]
            switch -- $op \
                $odb::dbWireDecoder_PATH {
                    puts $stream "PATH [[$decoder getLayer] getName] [$decoder getWireType]"
                } \
                $odb::dbWireDecoder_JUNCTION {
                    puts $stream "JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
                } \
                $odb::dbWireDecoder_SHORT {
                    puts $stream "SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
                } \
                $odb::dbWireDecoder_POINT {
                    puts $stream "POINT $id [$decoder getPoint]"
                } \
                $odb::dbWireDecoder_POINT_EXT {
                    puts $stream "POINT_EXT $id [$decoder getPoint_ext]"
                } \
                $odb::dbWireDecoder_TECH_VIA {
                    puts $stream "TECH_VIA $id [[$decoder getTechVia] getName]"
                } \
                $odb::dbWireDecoder_RECT {
                    if {![llength $rects]} {
                        error "eco route: $name has more patches than its DEF"
                    }
                    puts $stream "RECT [lrange $rects 1 4]"
                    set rects [lrange $rects 5 end]
                } \
                $odb::dbWireDecoder_ITERM {
                    set iterm [$decoder getITerm]
                    puts $stream "ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
                } \
                $odb::dbWireDecoder_BTERM {
                    puts $stream "BTERM [[$decoder getBTerm] getName]"
                } \
                default {
                    # Block vias, non-default rules, short and virtual
                    # wires are not copied, and stop the step.
                    error "eco route: wire entry $op of $name is not handled"
                }
        }
        if {[llength $rects]} {
            error "eco route: $name has fewer patches than its DEF"
        }
        puts $stream "END"
    }
    close $stream
    puts "eco route: wires of [llength $changed] nets written after [elapsed $start] min"
}

# ============================================================================
# Step splice
# ============================================================================

if {$step eq "splice"} {
    load_stage eco_repeaters {SS FF}
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set stream [open $wires_file]
    set count 0
    while {[gets $stream line] >= 0} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            NET {
                set net [$block findNet [lindex $fields 1]]
                if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                    error "eco route: [lindex $fields 1] is not a changed net of this database"
                }
                set wire    [odb::dbWire_create $net]
                set encoder [odb::dbWireEncoder]
                $encoder begin $wire
                set ids {}
            }
            PATH {
                set layer [$tech findLayer [lindex $fields 1]]
                if {$layer eq "NULL"} {
                    error "eco route: '$line' names no layer"
                }
                $encoder newPath $layer [lindex $fields 2]
            }
            JUNCTION {
                if {![dict exists $ids [lindex $fields 1]]} {
                    error "eco route: '$line' joins no earlier point"
                }
                $encoder newPath [dict get $ids [lindex $fields 1]] [lindex $fields 3]
            }
            SHORT {
                set layer [$tech findLayer [lindex $fields 2]]
                if {![dict exists $ids [lindex $fields 1]] || $layer eq "NULL"} {
                    error "eco route: '$line' joins no earlier point or names no layer"
                }
                $encoder newPathShort [dict get $ids [lindex $fields 1]] $layer [lindex $fields 3]
            }
            POINT {
                dict set ids [lindex $fields 1] [$encoder addPoint [lindex $fields 2] [lindex $fields 3]]
            }
            POINT_EXT {
                dict set ids [lindex $fields 1] [$encoder addPoint [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
            }
            TECH_VIA {
                set via [$tech findVia [lindex $fields 2]]
                if {$via eq "NULL"} {
                    error "eco route: '$line' names no via of the kit"
                }
                dict set ids [lindex $fields 1] [$encoder addTechVia $via]
            }
            RECT {
                $encoder addRect {*}[lrange $fields 1 4]
            }
            ITERM {
                set inst [$block findInst [lindex $fields 1]]
                if {$inst eq "NULL"} {
                    error "eco route: '$line' names no cell"
                }
                $encoder addITerm [$inst findITerm [lindex $fields 2]]
            }
            BTERM {
                $encoder addBTerm [$block findBTerm [lindex $fields 1]]
            }
            END {
                $encoder end
                incr count
            }
            default {
                error "eco route: line '$line' not read"
            }
        }
    }
    close $stream
    set unrouted [signal_nets_without_wires $block]
    if {[llength $unrouted]} {
        error "eco route: [llength $unrouted] nets without wires: [lrange $unrouted 0 4]"
    }
    puts "eco route: wires of $count nets spliced, every signal net has wires"

    # The spliced nets must read back exactly as the router drew them.
    if {$count} {
        set changed [lsearch -all -inline -not [split [read [set names [open $nets_file]]] \n] {}]
        close $names
        set spliced_def $build/reports/eco_route_spliced.def
        write_def $spliced_def
        set drawn   [def_net_blocks $scratch_def $changed]
        set spliced [def_net_blocks $spliced_def $changed]
        foreach name $changed {
            if {[dict get $drawn $name] ne [dict get $spliced $name]} {
                error "eco route: $name differs from the scratch copy's: [dict get $spliced $name]"
            }
        }
        file delete $spliced_def
        puts "eco route: the DEF of every spliced net equals the scratch copy's"
        set markers [check_changed_nets $changed]
    }

    # The stage's database is saved only when it is clean, since the next
    # attempt places the new cells again from it.
    if {$count && [llength $markers]} {
        set stream [open $keepouts_file a]
        foreach marker $markers {
            puts $stream $marker
        }
        close $stream
        puts "eco route: [llength $markers] markers at the changed nets, routed again around them"
        exit 3
    }
    save_stage eco

    prepare_timing
    read_extracted $build/reports/eco_route.spef
    read_port_constraints
    set left [slew_violators]
    puts "eco route: [llength $left] pins over the slew limit after the repeaters: $left"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "eco route: done in [elapsed $start] min"
}
