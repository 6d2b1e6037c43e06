# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by odb
# ============================================================================

# Synchronizer instances from synthesis, as prefixes of their flops' names
proc synchronizer_prefixes {} {
    set prefixes {}
    set stream [open $::build/synth/syncs.txt]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            lappend prefixes "[lindex [split $line /] end]."
        }
    }
    close $stream
    return $prefixes
}

proc in_synchronizer {name prefixes} {
    foreach prefix $prefixes {
        if {[string first $prefix [string map {\\ {}} $name]] == 0} {
            return 1
        }
    }
    return 0
}

# DFFHQNx<n> becomes SDFHx<n> of the same flavour, SE on scan_en and SI open
# until the chains are stitched. The swap makes a new instance of the same
# name, since odb swaps only masters with equal pins.
proc swap_scan_flops {} {
    set db       [ord::get_db]
    set block    [ord::get_db_block]
    set scan_en  [$block findNet scan_en]
    set prefixes [synchronizer_prefixes]
    set swapped  0
    set kept     0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {[in_synchronizer $name $prefixes]} {
            incr kept
            continue
        }

        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
}

# ============================================================================
# Chains
# ============================================================================

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Flops in snake order: bands of the die from west to east, south to north
# in even bands and north to south in odd ones
proc snake {insts bands} {
    set die   [[ord::get_db_block] getDieArea]
    set width [expr {[$die dx] / double($bands)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int(($x - [$die xMin]) / $width)}]
        set key  [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return [$term getNet]
}

# The scan input and output of a chain are the port nets, or behind the
# port buffers where buffer_ports put them. A scan output's buffer is cut off
# the tie cell that the RTL left on it.
proc port_input_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[string match BUF* [$master getName]] && [$term isInputSignal]} {
            return [[[$term getInst] findITerm Y] getNet]
        }
    }
    return $net
}

proc port_output_pin {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set input [$driver findITerm A]
                $input disconnect
                return $input
            }
            $term disconnect
        }
    }
    return [[ord::get_db_block] findBTerm $name]
}

# Eight chains of equal length within one flop. The last chain ends with the
# pclk flops behind one lockup latch on clk, which holds the last clk flop's
# data for half a cycle so that the crossing has hold margin in shift mode.
proc stitch_scan_chains {count} {
    set block [ord::get_db_block]
    set all   [scan_flops]
    set apb   {}
    foreach cell [all_registers -clock pclk -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend apb $inst
        }
    }
    set core {}
    foreach inst $all {
        if {$inst ni $apb} {
            lappend core $inst
        }
    }
    set core  [snake $core [expr {2 * $count}]]
    set apb   [snake $apb 2]
    set total [llength $all]

    set lengths {}
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set last [expr {($chain + 1) * $total / $count}]
        lappend lengths [expr {$last - $first}]
        set first $last
    }

    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [lindex $lengths $chain]
        if {$chain == $count - 1} {
            set members [concat [lrange $core $first end] $apb]
        } else {
            set members [lrange $core $first [expr {$first + $length - 1}]]
        }
        set first [expr {$first + $length}]

        set previous [port_input_net "scan_in\[$chain\]"]
        set crossed  0
        foreach inst $members {
            if {$inst in $apb && !$crossed} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup]
                [$latch findITerm CLK] connect [$block findNet clk]
                [$latch findITerm D] connect $previous
                $latch setLocation {*}[$inst getLocation]
                $latch setPlacementStatus PLACED
                set previous [output_net $latch Q]
                set crossed  1
            }
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        [port_output_pin "scan_out\[$chain\]"] connect $previous

        # buffer_ports found the scan input without loads, so its buffer
        # comes now.
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {[port_input_net "scan_in\[$chain\]"] eq [$port getNet]} {
            set dbu [$block getDbUnitsPerMicron]
            lassign [[lindex $members 0] getLocation] x y
            insert_buffer -buffer_cell $::buffer_cell -net [[$port getNet] getName] \
                -buffer_name scan_in${chain}_buffer -net_name scan_in${chain}_buffered \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        puts "scan: chain $chain has [llength $members] flops"
    }
}
