#!/bin/sh
# Four-state X check of the RTL in Icarus
#
# Usage: scripts/xcheck.sh [RTL_DIR]   (default: rtl)

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=$root/build/tb/xcheck
log=$work/xcheck.log

fail() {
  echo "xcheck: $1"
  echo "FAIL"
  exit 1
}

# tools and inputs
command -v iverilog >/dev/null 2>&1 || fail "iverilog not found"
command -v vvp >/dev/null 2>&1 || fail "vvp not found"
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
cells=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -n 1)
[ -f "$cells" ] || fail "no ASAP7 sequential cell models under $FLOW_HOME"
[ -f "$rtl/dptun_rx.v" ] || fail "no dptun_rx.v in $rtl"
ls "$root"/tests/models/*.v >/dev/null 2>&1 || fail "no macro models in tests/models"
mkdir -p "$work" || fail "cannot create $work"

# compile
echo "xcheck: compiling $rtl"
iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" \
  "$root/tests/xcheck/xcheck_tb.v" "$rtl"/*.v "$root"/tests/models/*.v "$cells" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry\|warning" "$work/compile.log" | head -n 20; fail "compile failed"; }

# simulate
echo "xcheck: simulating"
timeout 900 vvp -n "$work/xcheck.vvp" > "$log" 2>&1
status=$?
cat "$log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
last=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
[ -n "$last" ] || fail "no verdict in $log"
[ "$last" = "PASS" ]
