#!/bin/bash
# Hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."
eval "$(tclsh flow/paths.tcl)"
export HANDOFF=${HANDOFF:-build/handoff}
threads=${FLOW_THREADS:-8}
openroad="openroad -no_init -threads $threads -exit"
run="$openroad flow/handoff.tcl"

for tool in openroad tclsh python3; do
  command -v $tool >/dev/null || { echo "handoff: $tool not found"; exit 1; }
done
for file in 6_final.odb 6_final.gds 6_final.v scan_chains.txt; do
  [ -f $build_dir/$file ] || { echo "handoff: $build_dir/$file not found"; exit 1; }
done
mkdir -p $HANDOFF
echo "handoff: views of $build_dir/6_final.odb in $HANDOFF, $threads threads"

# layout and logic netlist as the flow wrote them
cp $build_dir/6_final.gds $HANDOFF/$design.gds
cp $build_dir/6_final.v $HANDOFF/$design.v

# The kit has no layout for the SRAM macros, so the stream holds them as empty
# cells. Only those three may be empty, and the chip's merge must fill them.
echo "handoff: empty cells of $design.gds"
python3 - $HANDOFF/$design.gds $design $macro_lefs <<'EOF'
import os, sys
import klayout.db as db
gds, top, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
masters = sorted(os.path.basename(lef)[:-4] for lef in lefs)
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"handoff: top cell {', '.join(tops)}; empty cells {', '.join(empty) or 'none'}")
if tops != [top] or empty != masters:
    sys.exit(f"handoff: {gds} must have the top cell {top} and exactly the empty cells {', '.join(masters)}")
EOF

echo "handoff: netlist with supply pins"
FLOW_VIEW=netlist $run

# The scan description is written from the stitcher's chain file, so the
# final netlist must still run as that file says.
echo "handoff: scan chains against the final database"
CHECK_DB=$build_dir/6_final.odb CHECK_SCAN_CHAINS=$build_dir/scan_chains.txt $openroad scripts/check_scan.tcl

echo "handoff: abstract"
FLOW_VIEW=lef $run
CHECK_DB=$build_dir/6_final.odb CHECK_LEF=$HANDOFF/$design.lef $openroad scripts/check_lef.tcl

echo "handoff: BIST, scan and west pin descriptions"
FLOW_VIEW=text $run
CHECK_WEST_PINS=$HANDOFF/${design}_west_pins.txt tclsh scripts/check_west_pins.tcl

echo "handoff: parasitics"
FLOW_VIEW=spef $run
for corner in SS TT FF; do
  echo "handoff: $corner timing view"
  FLOW_VIEW=corner FLOW_VIEW_CORNER=$corner $run
  FLOW_VIEW=readback FLOW_VIEW_CORNER=$corner $run
done
for mode in func bist shift; do
  echo "handoff: $mode constraints"
  FLOW_VIEW=sdc FLOW_VIEW_MODE=$mode $run
  FLOW_VIEW=readback FLOW_VIEW_MODE=$mode $run
done

# every view must be there
missing=0
for file in $design.gds $design.lef $design.v ${design}_pg.v ${design}_scan.txt ${design}_bist.txt \
    ${design}_west_pins.txt ${design}_func.sdc ${design}_bist.sdc ${design}_shift.sdc \
    ${design}_SS.lib ${design}_TT.lib ${design}_FF.lib ${design}_SS.spef ${design}_TT.spef ${design}_FF.spef; do
  if [ ! -s $HANDOFF/$file ]; then
    echo "handoff: $file missing"
    missing=1
  fi
done
[ $missing = 0 ] || exit 1
echo "handoff: every view written to $HANDOFF"
