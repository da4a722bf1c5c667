#!/bin/bash
# GDS stream-out
set -euo pipefail
level=$LEVEL
build=build/$level
kit=$FLOW_HOME/platforms/asap7
echo "gds: $level"

# Layouts of the cells, macros and blocks
lefs=("$kit/lef/asap7_tech_1x_201209.lef" "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef")
gds=("$kit/gds/asap7sc7p5t_28_L_220121a.gds" "$kit/gds/asap7sc7p5t_28_R_220121a.gds")
case $level in
  aar_partition)
    lefs+=("$kit/lef/fakeregfile_128x64.lef")
    ;;
  hussar_aar)
    lefs+=("$kit/lef/fakeram_256x128.lef" "build/aar_partition/aar_partition.lef")
    gds+=("build/aar_partition/6_final.gds")
    ;;
esac

# Technology file with the LEF paths relative to the DEF's folder
# KLayout resolves them from the DEF, and a wrong path only warns and drops the vias.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template "$kit/KLayout/asap7.lyt" --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$build" --map-files

# Stream out, with the SRAM models' empty layouts allowed
# The kit's fake memories have a LEF and no GDS.
rm -f "$build/6_final.gds"
GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen "${KLAYOUT:-klayout}" -zz \
  -rd design_name="$(basename "$level")" \
  -rd in_def="$build/6_final.def" -rd in_files="${gds[*]}" -rd seal_file= \
  -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/6_gds.log"
test -s "$build/6_final.gds"
if grep -q '^\[ERROR\]' "$build/6_gds.log"; then
  echo "gds: errors in $build/6_gds.log"
  exit 1
fi
echo "gds: wrote $build/6_final.gds"
