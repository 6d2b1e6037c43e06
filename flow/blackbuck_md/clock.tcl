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

# The RTL's ICGx1 drives up to 200 registers through a subtree of its own,
# and the tree builder then delays every ungated branch to match. The
# stronger SLVT gate cuts the gated branches' depth.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# ============================================================================
# Trees
# ============================================================================

# Clock wires run on M5 to M7, and the trunk nets take the double-spacing
# rule.
clock_tree_synthesis \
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

# Each macro takes the leaf whose driver is nearest its clock pin.
foreach pin $macro_pins {
    lassign [$pin getAvgXY] found px py
    set best     ""
    set distance 1e12
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [$driver getAvgXY] found dx dy
                set d [expr {abs($dx - $px) + abs($dy - $py)}]
                if {$d < $distance} {
                    set distance $d
                    set best $net
                }
            }
        }
    }
    $pin connect $best
    puts [format "clock: %-28s on %-24s %.1f um from its driver" \
        [[$pin getInst] getName] [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
