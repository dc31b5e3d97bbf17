#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output may be unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells" || { echo "XCHECK FAIL missing $cells"; exit 1; }

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
    tests/xcheck/xcheck_tb.v rtl/*.v tb/models/*.v "$cells" > "$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; echo "XCHECK FAIL compile"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep XCHECK || true
grep -q "^XCHECK PASS$" "$out/run.log" || { echo "XCHECK FAIL"; exit 1; }
