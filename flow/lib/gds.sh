#!/bin/bash
# ============================================================================
# gds.sh
# Streams the final database to GDS with KLayout
# ============================================================================

set -euo pipefail
flow=$1
kit=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs=($kit/lef/asap7_tech_1x_201209.lef
      $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
      $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
      $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
      $kit/lef/fakeram7_64x256.lef
      $kit/lef/fakeram7_128x64.lef
      $kit/lef/fakeram7_256x34.lef
      $kit/lef/fakeram_256x64.lef)
cells=($kit/gds/asap7sc7p5t_28_L_220121a.gds
       $kit/gds/asap7sc7p5t_28_R_220121a.gds
       $kit/gds/asap7sc7p5t_28_SL_220121a.gds)

# Technology with the LEF paths counted from the DEF's folder
$python $FLOW_HOME/util/generate_klayout_tech.py \
    --template $kit/KLayout/asap7.lyt \
    --output $flow/klayout.lyt \
    --lef-files "${lefs[@]}" \
    --reference-dir $flow

# Only the macros may stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name=blackbuck_md \
    -rd in_def=$flow/final.def \
    -rd in_files="${cells[*]}" \
    -rd seal_file="" \
    -rd out_file=$flow/final.gds \
    -rd tech_file=$flow/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
