#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
out=${SCAN_BUILD:-build/scan/sim}
netlist=${SCAN_NETLIST:-}
database=${SCAN_DB:-}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
export TMPDIR=/tmp

fail() {
  echo "scan_sim: FAIL, $*"
  exit 1
}

# check the tools and inputs
for tool in iverilog vvp awk sed; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$chains" ] || fail "chain description $chains not found"
if [ -z "$netlist" ]; then
  [ -n "$database" ] || fail "set SCAN_DB to the stitched database or SCAN_NETLIST to its netlist"
  [ -f "$database" ] || fail "database $database not found"
  command -v openroad >/dev/null || fail "openroad not found"
fi
mkdir -p "$out"
start=$SECONDS

# Read the chain description into one {parity, length} word a chain. Every
# line must parse, and the header's length and parity must match its flops.
echo "scan_sim: reading $chains"
awk -v expect="$out/expect.hex" '
  function bad(message) { print "scan_sim: " FILENAME " line " FNR ": " message; failed = 1 }
  /^#/ || /^[[:space:]]*$/ { next }
  $1 == "chain" && NF == 12 && $5 == "length" && $7 == "lockups" && $9 == "parity" && $11 == "domains" {
    if (current != "") bad("chain " current " has no end line")
    current = $2; count = 0; lockups = 0
    if (current !~ /^[0-9]+$/ || current > 15) { bad("chain index " current " out of 0 to 15"); next }
    if (current in size) bad("chain " current " appears twice")
    if ($3 != "scan_in[" current "]" || $4 != "scan_out[" current "]") bad("chain " current " runs from " $3 " to " $4)
    size[current] = $6; parity[current] = $10; declared_lockups[current] = $8
    next
  }
  $1 ~ /^[0-9]+$/ && $2 == "inv" && NF == 4 && current != "" {
    count++
    if ($1 != count) bad("flop " $1 " where " count " was expected")
    next
  }
  $1 == "lockup" && NF == 3 && current != "" { lockups++; next }
  $1 == "end" && NF == 2 && $2 == current {
    if (count != size[current]) bad("chain " current " lists " count " flops, its header says " size[current])
    if (count % 2 != parity[current]) bad("chain " current " has parity " parity[current] " for " count " inverting flops")
    if (lockups != declared_lockups[current]) bad("chain " current " lists " lockups " lockups, its header says " declared_lockups[current])
    current = ""
    next
  }
  { bad("cannot parse: " $0) }
  END {
    if (current != "") bad("chain " current " has no end line")
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in size)) { print "scan_sim: chain " chain " is missing from " FILENAME; failed = 1; continue }
      printf "%x%07x\n", parity[chain] * 8, size[chain] > expect
      print "scan_sim: chain " chain " expects " size[chain] " flops, parity " parity[chain]
    }
    exit failed
  }
' "$chains" || fail "chain description $chains is not usable"

# write the stitched netlist
if [ -z "$netlist" ]; then
  netlist=$out/netlist.v
  echo "scan_sim: writing $netlist from $database"
  SCAN_DB=$database SCAN_NETLIST=$netlist openroad -no_init -threads 1 -exit tests/scan/write_netlist.tcl >"$out/netlist.log" 2>&1 ||
    fail "write_verilog failed (see $out/netlist.log)"
fi
[ -s "$netlist" ] || fail "netlist $netlist is empty"

# Give the kit models each threshold flavour's cell names. In a zero-delay run
# a flop behind a deeper clock path (clock gate, tree buffers) sees the edge
# after its neighbour's QN has changed and captures the new bit, so every flop
# and latch output gets 20 ps while the clock stays at zero delay.
echo "scan_sim: building cell models"
models=$out/models
mkdir -p "$models"
for vt in L R SL; do
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/asap7sc7p5t_$group.v"
  done >"$models/cells_$vt.v"
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >"$models/seq_$vt.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/empty.v" >"$models/empty_$vt.v"
done
delayed=$(grep -c 'buf #0.02' "$models/seq_R.v")
[ "$delayed" -eq 23 ] || fail "expected 23 flop and latch outputs in the kit's SEQ models, found $delayed"

# compile
echo "scan_sim: compiling"
iverilog -g2012 -s scan_tb -o "$out/scan.vvp" tests/scan/scan_tb.v "$netlist" \
  "$models"/cells_*.v "$models"/seq_*.v "$models"/empty_*.v tests/models/*.v >"$out/build.log" 2>&1 ||
  fail "compile failed (see $out/build.log)"
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | grep -i 'warning\|error' | head -5
echo "scan_sim: compiled in $((SECONDS - start)) s"

# shift
echo "scan_sim: running"
timeout 3600 vvp -n "$out/scan.vvp" +expect="$out/expect.hex" 2>&1 | tee "$out/scan.log"
status=${PIPESTATUS[0]}
echo "scan_sim: finished in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "simulator exited with $status"
grep -q "^scan_sim: PASS, 16 chains" "$out/scan.log" || fail "see $out/scan.log"
! grep -q "FAIL" "$out/scan.log" || fail "see $out/scan.log"
echo "scan_sim: PASS"
