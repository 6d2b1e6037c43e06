# ============================================================================
# picture.tcl
# PNG of a stage database for the run records
# ============================================================================

# xvfb-run openroad -no_splash -gui -exit flow/lib/picture.tcl
# with STAGE and PICTURE in the environment

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Cells, macros, fences and pins only: the grid would hide them.
gui::set_display_controls "Layers/*"         visible false
gui::set_display_controls "Instances/*"      visible true
gui::set_display_controls "Misc/Regions"     visible true

# A routed stage shows its signal layers, without the supply nets.
if {$::env(STAGE) in {route final}} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power"   visible false
    gui::set_display_controls "Nets/Ground"  visible false
}

# save_image needs the area: without it the picture comes out empty. Below
# about 1,600 pixels the cells are too small to be drawn.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width $width $::env(PICTURE)
