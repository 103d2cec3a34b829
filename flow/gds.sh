#!/bin/bash
# Streams a level's final DEF to GDS with KLayout, merging the cells' layouts
# and, at the top, the partitions' own GDS.
set -eu
level=$1
flow_out=$2
out=$flow_out/$level
platform=$FLOW_HOME/platforms/asap7
work=$out/gds
rm -rf "$work"
mkdir -p "$work"

case $level in
  ccu_quadrant) macros="fakeram7_64x256 fakeram_32x46" ;;
  ccu_central) macros="fakeram_256x128 fakeram7_64x28" ;;
  ccu_top) macros="" ;;
esac

# TECHNOLOGY
# The .lyt finds its LEFs relative to the DEF's folder, so both sit in work.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
for macro in $macros; do
  lefs="$lefs $platform/lef/$macro.lef"
done
layouts="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
if [ "$level" = ccu_top ]; then
  for block in ccu_quadrant ccu_central; do
    lefs="$lefs $flow_out/$block/$block.lef"
    layouts="$layouts $flow_out/$block/final.gds"
  done
fi
cp "$out/final.def" "$work/$level.def"
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --lef-files $lefs --reference-dir "$work"

# STREAM
# The fakeram macros have no layout and stay empty cells.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level -rd in_def="$work/$level.def" \
  -rd in_files="$layouts" -rd seal_file="" -rd out_file="$work/$level.gds" \
  -rd tech_file="$work/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
mv "$work/$level.gds" "$out/final.gds"
ls -l "$out/final.gds"
