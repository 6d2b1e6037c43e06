# ============================================================================
# setup.tcl
# Block settings of Blackbuck-MD for every flow stage
# ============================================================================

# Read by Yosys and OpenROAD alike, so it holds plain settings only.

set design         blackbuck_md
set lanes          2
# FLOW_BUILD moves a trial run's databases out of the way of the main one.
set build          [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit            $::env(FLOW_HOME)/platforms/asap7
# Every stage runs on a fixed thread count, so that a rerun repeats exactly.
set threads        8

# ============================================================================
# Libraries
# ============================================================================

# The first flavour gives the flops, taps and clock buffers.
set flavours       {L R SL}
set slvt_share_max 0.25

proc kit_libs {corner} {
    set dir $::kit/lib/NLDM
    set files {}
    foreach flavour $::flavours {
        set vt ${flavour}VT
        lappend files \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set macro_masters  {fakeram7_64x256 fakeram7_128x64 fakeram7_256x34 fakeram_256x64}
set macro_libs     [lmap name $macro_masters {string cat $kit/lib/NLDM/$name.lib}]

set tech_lef       $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs      [lmap flavour $flavours {string cat $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef}]
set macro_lefs     [lmap name $macro_masters {string cat $kit/lef/$name.lef}]

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH.
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}
set buffer_cell    BUFx2_ASAP7_75t_R
set tap_cell       TAPCELL_ASAP7_75t_L
set site           asap7sc7p5t

# ============================================================================
# Synthesis
# ============================================================================

set clock_period   909
# ABC fills every path up to its delay target, which leaves the register
# overhead, wires and scan muxes as negative slack; the target keeps about
# 200 ps of the period for them.
set abc_delay      700
set abc_load_ff    3.898

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen with the RTL, derived in the specification from the placed
# area at 52% utilization
set die_outline    {332.64 166.32}
set utilization    0.52
set aspect         2.0
set core_margin    1.08
set site_height    0.27
set halo           2.0
set channel        6.0
set strip          10.0

# Macro columns from west to east, each listed from north to south
set columns {
    L3 {u_col_mem2  u_col_mem3  u_cost_bi_mem0}
    L2 {u_col_mem0  u_col_mem1  u_cost_l0_mem1}
    L1 {u_cur_mem0  u_cur_mem1  u_cost_l0_mem0}
    R1 {u_l0_mem0   u_l0_mem1   u_cost_l1_mem0}
    R2 {u_above_mem0 u_above_mem1 u_cost_l1_mem1}
    R3 {u_above_mem2 u_above_mem3 u_cost_bi_mem1}
}

set pin_layer_ns   M5
set pin_layer_ew   M4
set pin_tracks_ns  3

set min_layer      M2
set max_layer      M7
set clock_min_layer M5

# ============================================================================
# Placement
# ============================================================================

# The padded standard cells fill about 52% of the free rows, so a target
# just above that spreads them over the whole free core rather than packing
# the spine.
set place_density  0.56
set cell_padding   1
# Repair stops at this share of the core, in %
set max_utilization 62
# Setup repair after placement aims past zero, since the clock tree and
# routing still take slack.
set setup_margin   20
set scan_chains    8
# Repair splits data nets above 32 loads. In runs route 12 to 14 a BUFx3
# drove 52 parameter-set registers of u_regs over about 48 um, and repair
# at global route left it, whose routed slew then passed the limit by 17%.
set max_fanout     32

# ============================================================================
# Power grid
# ============================================================================

# Strap width, pitch of one net and offset of the first strap, in um
set grid_m5        {0.216  5.400  1.350}
set grid_m8        {1.600  8.100  2.000}
set grid_m9        {1.600 10.800  2.000}
# Cut rows of the stack from M5 to M8: seven rows make M6 pads 0.52 um tall
set grid_stack_rows 7

# ============================================================================
# Clock tree
# ============================================================================

# SLVT buffers keep the insertion of the 19,000-flop tree under 350 ps.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_gate_cell   ICGx4_ASAP7_75t_SL
set clock_gate_sinks  16
# Hold repair covers the shift paths too, whose Q to SI links have little
# delay of their own, so the margin stays small and the buffer cap high.
set hold_margin       5
set hold_buffer_cap   30
# Delay cells for hold, which the platform's *xp* pattern bars
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ============================================================================
# Routing
# ============================================================================

# Capacity kept back from global routing, per layer. The detailed router
# spends much of M2 and M3 on pin access, so those layers give global
# routing less of their tracks. M6 is the only horizontal layer over the
# macro columns, where it carries just the grid's via stacks, so it keeps
# more of its tracks.
set routing_adjustment {M2 0.50 M3 0.40 M4 0.25 M5 0.25 M6 0.10 M7 0.25}
set congestion_iterations 10
set route_setup_margin 10
# The extracted slews of run route 4 passed the 320 ps limit by up to 19%
# on nets that repair at global route had left alone, and its worst hold
# at FF fell by up to 19 ps from the global-route estimate, so repair at
# global route keeps these margins (slew in %, hold in ps).
set route_slew_margin  20
set route_hold_margin  12
# Router memory grows with its thread count: 12 threads need about 44 GB.
set route_threads      12
set route_iterations   64
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
