#!/bin/bash
# GDS stream
set -euo pipefail
cd "$(dirname "$0")/.."
eval "$(tclsh flow/paths.tcl)"
platform=$FLOW_HOME/platforms/asap7
def=$build_dir/6_final.def
gds=$build_dir/6_final.gds

for tool in klayout python3 tclsh; do
  command -v $tool >/dev/null || { echo "stream: $tool not found"; exit 1; }
done
[ -f "$def" ] || { echo "stream: $def not found"; exit 1; }

# write the layer and LEF setup, LEF paths relative to the DEF's folder
echo "stream: technology file $build_dir/klayout.lyt"
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --reference-dir $build_dir \
  --lef-files $tech_lef $cell_lefs $macro_lefs

# The kit ships no GDS for the fakeram and fakeregfile macros, so they stay
# empty cells (black boxes) and are allowed to.
echo "stream: $def to $gds"
rm -f $gds
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$design -rd in_def=$def \
  -rd in_files="$cell_gds" -rd seal_file="" -rd out_file=$gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
[ -s "$gds" ] || { echo "stream: no GDS written"; exit 1; }
echo "stream: wrote $gds ($(stat -c %s $gds) bytes)"
