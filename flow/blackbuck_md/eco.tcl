# ============================================================================
# eco.tcl
# In-place repairs of Blackbuck-MD on the routed database
# ============================================================================

set eco_setup_margin 5
set eco_hold_margin  3
set eco_hold_passes  3

# ============================================================================
# Setup
# ============================================================================

# Faster flavours only, so that no cell changes its layout
repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap"

# ============================================================================
# Hold
# ============================================================================

# Hold repair would insert buffers. Instead the cell that drives a failing
# endpoint takes the next slower flavour (SLVT to LVT, LVT to RVT), and
# goes back where that costs setup.
proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "${from}\$" $name $to slower]} {
            return [[ord::get_db] findMaster $slower]
        }
    }
    return NULL
}

proc failing_hold_endpoints {margin} {
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin -format end -digits 3
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s+(?:\([^)]*\)\s+)?[-\d.]+\s+[-\d.]+\s+(-?[\d.]+)} $line -> pin slack]} {
            lappend found $pin
        }
    }
    return $found
}

proc driver_of {endpoint} {
    set block    [ord::get_db_block]
    set endpoint [string map {\\ {}} $endpoint]
    set slash    [string last / $endpoint]
    # The database keeps the brackets of register names escaped.
    set name     [string range $endpoint 0 [expr {$slash - 1}]]
    set inst     [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    set pin [$inst findITerm [string range $endpoint [expr {$slash + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return NULL
    }
    set net [$pin getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Worst setup slack over a cell's signal pins, which for a flop covers its
# own data input as well as the paths it launches
proc setup_slack_of {inst} {
    set worst 1e9
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set swapped 0
for {set pass 0} {$pass < $eco_hold_passes} {incr pass} {
    set endpoints [failing_hold_endpoints $eco_hold_margin]
    if {![llength $endpoints]} {
        break
    }
    set changed 0
    foreach endpoint $endpoints {
        set driver [driver_of $endpoint]
        if {$driver eq "NULL"} {
            puts "eco: $endpoint has no driver in the database"
            continue
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        set slower [slower_master $master]
        if {$slower eq "NULL" || [$master isBlock]} {
            puts "eco: $endpoint, driver [$inst getName] ([$master getName]) has no slower flavour"
            continue
        }
        $inst swapMaster $slower
        set slack [setup_slack_of $inst]
        if {$slack < $eco_setup_margin} {
            $inst swapMaster $master
            puts "eco: $endpoint, driver [$inst getName] kept, setup would drop to [format %.1f $slack] ps"
        } else {
            incr changed
        }
    }
    incr swapped $changed
    puts "eco: hold pass $pass, [llength $endpoints] endpoints under $eco_hold_margin ps, $changed drivers slower"
    if {!$changed} {
        break
    }
}
puts "eco: $swapped cells swapped to a slower flavour for hold"
