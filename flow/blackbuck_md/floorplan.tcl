# ============================================================================
# floorplan.tcl
# Outline, macro columns, edge strips and pins of Blackbuck-MD
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ============================================================================
# Areas
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline
# ============================================================================

# The outline is the one frozen with the RTL. The core keeps a whole number
# of rows inside the margins.
lassign $die_outline die_width die_height
set rows    [expr {int(round(($die_height - 2 * $core_margin) / $site_height))}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + [snap_down [expr {$die_width - 2 * $core_margin}] 0.054]}]
set core_uy [expr {$core_ly + $rows * $site_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      $site
source $kit/openRoad/make_tracks.tcl

set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.1f %% of the core before taps and repair" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# ============================================================================
# Macro columns
# ============================================================================

proc find_macro {wrapper} {
    foreach inst $::macros {
        if {[string first "$wrapper." [$inst getName]] == 0} {
            return $inst
        }
    }
    error "floorplan: no macro inside $wrapper"
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# Column widths from west to east, each macro with its halo on both sides
set column_width {}
set column_total 0.0
dict for {column wrappers} $columns {
    set widest 0.0
    foreach wrapper $wrappers {
        set widest [expr {max($widest, [width_of [find_macro $wrapper]])}]
    }
    dict set column_width $column [expr {$widest + 2 * $halo}]
    set column_total [expr {$column_total + $widest + 2 * $halo}]
}
set spine [expr {$core_ux - $core_lx - 2 * $strip - $column_total - 4 * $channel}]
puts [format "floorplan: columns %.2f um, channels %.1f um, strips %.1f um, spine %.2f um" \
    $column_total [expr {4 * $channel}] [expr {2 * $strip}] $spine]

# Each macro's pin edge faces the spine: west columns are mirrored (MY) and
# aligned on their east edge, east columns stay R0 and align on the west.
# The pin edge sits on the site grid, and the lower edge on the M4 pitch, so
# the pins of a column line up on track.
set x [expr {$core_lx + $strip}]
set spine_lx 0.0
set spine_ux 0.0
dict for {column wrappers} $columns {
    set width [dict get $column_width $column]
    set west  [string match L* $column]

    set stack [expr {2 * $halo * ([llength $wrappers] - 1)}]
    foreach wrapper $wrappers {
        set stack [expr {$stack + [height_of [find_macro $wrapper]]}]
    }
    set top [expr {($core_ly + $core_uy + $stack) / 2.0}]

    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        set w    [width_of $inst]
        set h    [height_of $inst]
        if {$west} {
            set pin_x [expr {$x + $width - $halo}]
            set orient MY
        } else {
            set pin_x [expr {$x + $halo}]
            set orient R0
        }
        set pin_x [expr {$core_lx + [snap [expr {$pin_x - $core_lx}] 0.054]}]
        set lx    [expr {$west ? $pin_x - $w : $pin_x}]
        set ly    [snap_down [expr {$top - $h}] 0.048]
        place_macro -macro_name [$inst getName] -location [list $lx $ly] -orientation $orient -exact
        set top [expr {$ly - 2 * $halo}]
    }

    set x [expr {$x + $width}]
    if {$column eq "L1"} {
        set spine_lx $x
        set x [expr {$x + $spine}]
        set spine_ux $x
    } elseif {$column ni {R3}} {
        set x [expr {$x + $channel}]
    }
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Edge strips
# ============================================================================

# The two reference stages are fenced into strips at the west and east edges,
# beside the pins they serve, and nothing else is placed there. Each strip
# also takes the buffers and inverters between its ports and its flops.
proc single_stage {inst} {
    set inputs 0
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$pin isInputSignal]} {
            incr inputs
        } elseif {[$pin isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc port_side_cells {net} {
    set found {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[dict exists $::visited $inst] || ![single_stage $inst]} {
            continue
        }
        dict set ::visited $inst 1
        lappend found $inst
        foreach other [$inst getITerms] {
            if {$other ne $pin && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                lappend found {*}[port_side_cells [$other getNet]]
            }
        }
    }
    return $found
}

proc fence {name lx ux ports} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [to_dbu $lx] [to_dbu $::core_ly] [to_dbu $ux] [to_dbu $::core_uy]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]

    set members {}
    set ::visited {}
    foreach inst [$::block getInsts] {
        if {[string first "$name." [$inst getName]] == 0} {
            lappend members $inst
        }
    }
    foreach term [$::block getBTerms] {
        if {[string match $ports [$term getName]]} {
            lappend members {*}[port_side_cells [$term getNet]]
        }
    }
    # Members join in the order of their names. Sorted as object handles
    # they came in another order on every run, and the detailed placer,
    # which legalizes a group in that order, then placed a few cells
    # differently.
    set unique {}
    foreach inst $members {
        dict set unique [$inst getName] $inst
    }
    foreach cell [lsort [dict keys $unique]] {
        $group addInst [dict get $unique $cell]
    }
    puts "floorplan: [dict size $unique] cells of $name fenced in x $lx to $ux"
}

fence u_ref_west $core_lx [expr {$core_lx + $strip}] ref_in*
fence u_ref_east [expr {$core_ux - $strip}] $core_ux ref_out*

# ============================================================================
# Pins
# ============================================================================

# Ports whose names match the patterns, in the order of the patterns and then
# by bit index
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach term [$::block getBTerms] {
            set name [$term getName]
            if {![string match $pattern $name]} {
                continue
            }
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                lappend group [list $base $bit $name]
            } else {
                lappend group [list $name 0 $name]
            }
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
            if {[lindex $entry 2] ni $found} {
                lappend found [lindex $entry 2]
            }
        }
    }
    return $found
}

set ns_pitch   [expr {0.048 * $pin_tracks_ns}]
set ns_length  0.24
set ew_length  0.24

# Pins of the north or south edge, from x_first at the given pitch
proc place_row {names y x_first pitch} {
    set x $x_first
    foreach name $names {
        place_pin -pin_name $name -layer $::pin_layer_ns -location [list $x $y] \
            -pin_size [list 0.024 $::ns_length] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# North: vectors, predictions in the middle, direct requests
set north [ports_of {mv_* pred_* dreq_*}]
set pitch [expr {max($ns_pitch, [snap_down [expr {$spine / [llength $north]}] 0.048])}]
set first [expr {($spine_lx + $spine_ux) / 2.0 - $pitch * ([llength $north] - 1) / 2.0}]
place_row $north $die_height $first $pitch

# South: colocated motion to the west, decisions to the east and the clock in
# the middle, where the tree starts
set south_west [ports_of {col_* scan_* test_mode rst_n}]
set south_east [ports_of {pclk presetn apb_* dec_*}]
set half   [expr {$spine / 2.0}]
set wider  [expr {max([llength $south_west], [llength $south_east]) + 1}]
set pitch  [expr {max($ns_pitch, [snap_down [expr {$half / $wider}] 0.048])}]
set centre [expr {$spine_lx + [snap [expr {$half}] 0.048]}]
place_row [list clk] 0 $centre $pitch
place_row $south_west 0 [expr {$centre - [llength $south_west] * $pitch}] $pitch
place_row $south_east 0 [expr {$centre + $pitch}] $pitch

# West and east: the reference bus, bit i at the same height on both edges,
# ascending from the south at one pitch on the M4 tracks, centred on the core
set bits  [llength [ports_of {ref_in*}]]
set pitch [snap_down [expr {($core_uy - $core_ly) / $bits}] 0.048]
set first [snap [expr {($core_ly + $core_uy) / 2.0 - $pitch * ($bits - 1) / 2.0}] 0.048]
for {set bit 0} {$bit < $bits} {incr bit} {
    set y [expr {$first + $bit * $pitch}]
    place_pin -pin_name "ref_in\[$bit\]" -layer $pin_layer_ew -location [list 0 $y] \
        -pin_size [list $ew_length 0.024] -force_to_die_boundary
    place_pin -pin_name "ref_out\[$bit\]" -layer $pin_layer_ew -location [list $die_width $y] \
        -pin_size [list $ew_length 0.024] -force_to_die_boundary
}
