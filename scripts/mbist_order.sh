#!/usr/bin/env bash
# BIST status order on afc_mbist alone, as the TAP sees it: fault-free, one stuck cell in a pilot macro, and one
# in the profile macro. With a file as argument, that file replaces rtl/afc_mbist.v.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl/afc_mbist.v}
out=${MBIST_ORDER_OUT:-build/mbist_order}
fail() { echo "MBIST ORDER FAIL: $*"; exit 1; }

command -v iverilog > /dev/null || fail "no iverilog"
for file in tests/mbist_order/mbist_order_tb.v "$rtl" tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v; do
    test -f "$file" || fail "missing $file"
done
mkdir -p "$out"
iverilog -g2012 -o "$out/bench" tests/mbist_order/mbist_order_tb.v "$rtl" tb/models/fakeram_256x128.v \
    tb/models/fakeram7_64x28.v > "$out/build.log" 2>&1 || { cat "$out/build.log"; fail "build"; }

status=0
run() {
    name=$1
    shift
    timeout 300 vvp -n "$out/bench" "$@" > "$out/$name.log" 2>&1 || true
    if grep -q "MBIST ORDER FAIL" "$out/$name.log" || ! grep -q "^MBIST ORDER PASS" "$out/$name.log"; then
        echo "MBIST ORDER FAIL $name: $(grep -m1 'MBIST ORDER FAIL' "$out/$name.log" || echo 'no MBIST ORDER PASS')"
        status=1
    else
        echo "MBIST ORDER $name pass: $(grep -c '^run ' "$out/$name.log") runs"
    fi
}

run clean
run pilot_fault +fakeram_256x128_fault=g_macro[3]:77:5:0 +expected_fail=0000001000
run profile_fault +fakeram7_64x28_fault=power_profile:43:17:1 +expected_fail=1000000000

[ $status -eq 0 ] && echo "MBIST ORDER PASS" || echo "MBIST ORDER FAIL"
exit $status
