#!/usr/bin/env bash
# Runs the testbench against the model at every accepted LANES value.
set -euo pipefail
cd "$(dirname "$0")/.."

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells" || { echo "LANES FAIL missing $cells"; exit 1; }
root=build/lanes
runs="workload errors bist bist_edges"

build_one() {
    lanes=$1
    dir=$root/$lanes
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.v "$dir/rtl/"

    # The top's default is the only place LANES is set, so the copy changes it there
    sed -i "s/parameter LANES = [0-9]*/parameter LANES = $lanes/" "$dir/rtl/corvallis_afc.v"
    grep -q "parameter LANES = $lanes" "$dir/rtl/corvallis_afc.v" || { echo "LANES FAIL $lanes: parameter not set"; return 1; }

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module corvallis_afc_tb -I. --Mdir "$dir/obj" -o bench \
        tb/corvallis_afc_tb.sv "$dir"/rtl/*.v tb/models/*.v "$cells" > "$dir/build.log" 2>&1 \
        || { tail -5 "$dir/build.log"; echo "LANES FAIL $lanes: build"; return 1; }

    for run in $runs; do
        timeout 300 "$dir/obj/bench" +test=$run > "$dir/$run.log" 2>&1 || true
        if [ "$(grep -v '^- ' "$dir/$run.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]; then
            echo "LANES $lanes $run pass $(grep -h '^FIGURE symbol_cycles' "$dir/$run.log" | tail -1)"
        else
            echo "LANES FAIL $lanes $run: $(grep -m1 'BENCH FAIL' "$dir/$run.log" || echo 'no BENCH PASS')"
            return 1
        fi
    done
}

mkdir -p $root
status=0
pids=()
for lanes in 3 4 5 6; do
    build_one $lanes > "$root.$lanes.out" 2>&1 &
    pids+=($!)
done
for index in 0 1 2 3; do
    wait "${pids[$index]}" || status=1
    cat "$root.$((index + 3)).out"
done
exit $status
