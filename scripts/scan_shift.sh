#!/usr/bin/env bash
# Scan shift run in Icarus on a gate-level netlist, through every chain of its chain file.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
chain_file=${2:-build/flow/scan_chains.txt}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
fail() { echo "SCAN SHIFT FAIL $*"; exit 1; }

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    models+=("$cells/asap7sc7p5t_$group.v")
done
models+=("$cells/empty.v")
for file in "$netlist" "$chain_file" "${models[@]}"; do
    test -f "$file" || fail "missing $file"
done
command -v iverilog > /dev/null || fail "no iverilog"
mkdir -p "$out"

# CHAIN LIST
awk '
    /^#/ { next }
    /^chain / {
        if (NF != 12 || $3 != "in" || $5 != "out" || $7 != "length" || $9 != "latches" || $11 != "parity" ||
            $4 != "scan_in[" $2 "]" || $6 != "scan_out[" $2 "]" || $12 !~ /^[01]$/) { bad = 1; exit }
        print $2, $8, $12
        chains++
        next
    }
    /^  (flop|latch) [^ ]+ [^ ]+$/ { next }
    /^end$/ { next }
    { bad = 1; exit }
    END {
        if (bad) print "unparsed line " NR > "/dev/stderr"
        else if (chains != 16) print chains + 0 " chains instead of 16" > "/dev/stderr"
        exit bad || chains != 16
    }' "$chain_file" > "$out/chains.txt" 2> "$out/chains.log" || fail "chain file $chain_file: $(cat "$out/chains.log")"

# NETLIST
# The platform ships RVT models only, so every threshold flavour is simulated with its RVT twin. The scan
# flops and lockup latches go through the delayed wrappers of tests/scan/scan_cells.v.
sed -E -e 's/\<(SDFH|DLL)(x[0-9])_ASAP7_75t_(L|R|SL)\>/scan_sim_\1\2/g' \
    -e 's/\<([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\>/\1_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# COMPILE AND RUN
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.v tests/scan/scan_cells.v "$out/netlist.v" tb/models/*.v "${models[@]}" \
    > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head -5; fail "compile"; }

start=$(date +%s)
status=0
timeout 3600 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$out/run.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep "^SCAN" "$out/run.log" || true
echo "SCAN SHIFT run time ${elapsed} s"
test $status -ne 124 || fail "timed out after ${elapsed} s"
grep -q "^SCAN SHIFT PASS$" "$out/run.log" || fail "see $out/run.log"
