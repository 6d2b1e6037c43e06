#!/bin/sh
# ============================================================================
# run_front_units.sh
# Builds and runs the lane and front unit testbenches
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/front/unit
mkdir -p "$BUILD"

RTL="$ROOT/rtl/bbmd_pred_in.v $ROOT/rtl/bbmd_bi_average.v $ROOT/rtl/bbmd_satd_lane.v
     $ROOT/rtl/bbmd_cost_writer.v $ROOT/rtl/bbmd_mv_in.v $ROOT/rtl/bbmd_sram_64x256.v
     $ROOT/rtl/bbmd_sram_128x64.v $ROOT/rtl/bbmd_clock_gate.v
     $ROOT/tb/models/ICGx1_ASAP7_75t_R.v $ROOT/tb/models/fakeram7_64x256.v
     $ROOT/tb/models/fakeram7_128x64.v"

# Lane against the matrix form of the cost
verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bbmd_satd_lane_tb \
    -Mdir "$BUILD/lane" -o lane_tb "$ROOT/tb/unit/bbmd_satd_lane_tb.sv" $RTL > "$BUILD/lane.log" 2>&1
"$BUILD/lane/lane_tb" | tee "$BUILD/lane.out" | grep -E "^(PASS|FAIL|lane)"
grep -q "^PASS" "$BUILD/lane.out"

# Front at two lanes, with and without gaps and bad beats
status=0
for lanes in 2; do
    for gaps in 0 1; do
        dir=$BUILD/front_${lanes}_${gaps}
        verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bbmd_front_tb \
            -GLANES=$lanes -GGAPS=$gaps -GVIOLATION=$gaps \
            -Mdir "$dir" -o front_tb "$ROOT/tb/unit/bbmd_front_tb.sv" $RTL > "$dir.log" 2>&1
        "$dir/front_tb" > "$dir.out" 2>&1 || true
        grep -E "^(PASS|FAIL|front)" "$dir.out"
        grep -q "^PASS" "$dir.out" || status=1
    done
done
exit $status
