#!/bin/bash
# Hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."
eval "$(tclsh flow/paths.tcl)"
export HANDOFF=${HANDOFF:-build/handoff}
run="openroad -no_init -threads ${FLOW_THREADS:-8} -exit flow/handoff.tcl"
mkdir -p $HANDOFF

for file in 6_final.odb 6_final.gds 6_final.v scan_chains.txt; do
  [ -f $build_dir/$file ] || { echo "handoff: $build_dir/$file not found"; exit 1; }
done

# copy the layout, netlist and chains
cp $build_dir/6_final.gds $HANDOFF/$design.gds
cp $build_dir/6_final.v $HANDOFF/$design.v
cp $build_dir/scan_chains.txt $HANDOFF/${design}_scan.txt

# write the abstract, the text views, and the corner and mode views
echo "handoff: abstract"
FLOW_VIEW=lef $run
echo "handoff: BIST description and west pins"
FLOW_VIEW=text $run
for corner in slow fast; do
  echo "handoff: $corner corner timing view and parasitics"
  FLOW_VIEW=corner FLOW_VIEW_CORNER=$corner $run
done
for mode in func bist shift; do
  echo "handoff: $mode constraints"
  FLOW_VIEW=sdc FLOW_VIEW_MODE=$mode $run
done

# every view must be there
missing=0
for file in $design.gds $design.lef $design.v ${design}_scan.txt ${design}_bist.txt ${design}_west_pins.txt \
    ${design}_slow.lib ${design}_fast.lib ${design}_slow.spef ${design}_fast.spef \
    ${design}_func.sdc ${design}_bist.sdc ${design}_shift.sdc; do
  if [ ! -s $HANDOFF/$file ]; then echo "handoff: $file missing"; missing=1; fi
done
[ $missing = 0 ] || exit 1
echo "handoff: every view written to $HANDOFF"
