#!/usr/bin/env bash
# Streams build/LEVEL/final.def to final.gds with the kit's cell layouts and the hard blocks' GDS.
set -euo pipefail

level=$1
build=$2
platform=$FLOW_HOME/platforms/asap7
blocks=()
if [ "$level" = window_engine ]; then
  blocks=(window_bank)
fi

# LAYER TECHNOLOGY
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written there.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeregfile_128x64.lef" "$platform/lef/fakeregfile_64x64.lef")
gds=("$platform/gds/asap7sc7p5t_28_L_220121a.gds" "$platform/gds/asap7sc7p5t_28_R_220121a.gds")
for block in "${blocks[@]}"; do
  lefs+=("$(realpath "$build/../$block/$block.lef")")
  gds+=("$(realpath "$build/../$block/final.gds")")
done
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# STREAM
# The register files have no layout in the kit and stay empty cells, black boxes at sign-off.
GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name="$level" -rd in_def="$build/final.def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd layer_map="" -rd tech_file="$build/klayout.lyt" \
  -rd out_file="$build/final.gds" -r "$FLOW_HOME/util/def2stream.py"
