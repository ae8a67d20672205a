#!/usr/bin/env bash
# GDS from the final DEF
set -euo pipefail

build_dir="${BUILD_DIR:-build/ssu}"
platform="$FLOW_HOME/platforms/asap7"
python="${PYTHON_EXE:-python3}"

# Write the KLayout technology with LEF paths counted from the DEF's folder
echo "gds: writing the KLayout technology"
lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds_files=""
for vt in $FLOW_VT; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds_files="$gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for macro in fakeram_256x128 fakeram7_128x64 fakeram7_256x32; do
  lefs="$lefs $platform/lef/$macro.lef"
done
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build_dir/klayout.lyt" \
  --lef-files $lefs \
  --reference-dir "$build_dir"

# Merge the cells' GDS into the routed DEF
# The kit's memories have no GDS, so they stay empty cells (black boxes) in the stream.
echo "gds: streaming $build_dir/final.def"
rm -f "$build_dir/final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=ssu \
  -rd in_def="$build_dir/final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$build_dir/final.gds" \
  -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" >"$build_dir/gds.log" 2>&1 || { tail -20 "$build_dir/gds.log"; echo "gds: streaming failed"; exit 1; }

# Stop on any cell without layout other than the memories
if grep -q "^\[ERROR\]" "$build_dir/gds.log"; then
  grep "^\[ERROR\]" "$build_dir/gds.log"
  echo "gds: streaming reported errors"
  exit 1
fi
echo "gds: wrote $build_dir/final.gds"
