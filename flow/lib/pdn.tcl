# ============================================================================
# pdn.tcl
# Power grid: rails, M5 straps and the M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M8 and M9 mesh carries the block's supply pins. M6 and M7 only hold
# the via stacks between M5 and M8.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

foreach {layer setting} [list M5 $grid_m5 M8 $grid_m8 M9 $grid_m9] {
    lassign $setting width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2.0 - $width}]
}

# Via arrays at the kit's cut pitch, since pdngen's own spacing breaks the
# V6 and V8 rules above M5. The stack from M5 to M8 takes its pads on M6
# and M7 from the cut array, and M6 may be at most 0.64 um tall, so the
# array under each M8 strap is cut to a few rows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $grid_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================

# The core's M5 straps cross every macro and reach its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
