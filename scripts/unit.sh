#!/bin/bash
# Unit testbenches
set -u
cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

pass=0
fail=0
for bench in tests/unit/*_tb.v; do
  name=$(basename "$bench" .v)
  echo "unit: $name"
  if iverilog -g2012 -o "$out/$name.vvp" -I rtl -y rtl -y tests/models -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$bench" >"$out/$name.build.log" 2>&1 &&
     timeout 120 vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1 &&
     tail -n 3 "$out/$name.log" | grep -q "PASS" &&
     ! grep -q "FAIL" "$out/$name.log"; then
    echo "unit: $name passed"
    pass=$((pass + 1))
  else
    echo "unit: $name FAILED (see $out/$name.log)"
    fail=$((fail + 1))
  fi
done

echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ] && [ "$pass" -gt 0 ]
