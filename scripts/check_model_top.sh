#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
views=${1:-$build/views}
out=${CHECK_OUT:-build/model_top}
modes=${CHECK_MODES:-func shift capture bist}
corners=${CHECK_CORNERS:-SS FF}
variants=${CHECK_VARIANTS:-plain loaded}
jobs=${CHECK_JOBS:-4}

# TOLERANCE
# A row fails where the model's slack is above the flat slack by more than 2 ps (optimistic), the tolerance that
# check_timing_models.sh holds the models to at their fitting point, or where only one case has a path.
# A pessimistic model is listed in the ranges but passes.
tolerance=2.0

give_up() {
    echo "FAIL    $1"
    echo "model top: 0 passed, 1 failed"
    exit 1
}

for tool in sta python3 timeout awk; do
    command -v $tool > /dev/null || give_up "no $tool on PATH"
done
missing=""
for file in "$views/corvallis_afc.v" "$views/common.sdc"; do [ -s "$file" ] || missing="$missing $file"; done
for mode in $modes; do
    [ -s "$views/$mode.sdc" ] || missing="$missing $views/$mode.sdc"
    for corner in $corners; do
        for file in "$views/corvallis_afc_${mode}_$corner.lib" "$views/corvallis_afc_${mode}_${corner}_min.lib"; do
            [ -s "$file" ] || missing="$missing $file"
        done
    done
done
for corner in $corners; do
    [ -s "$views/corvallis_afc_$corner.spef" ] || missing="$missing $views/corvallis_afc_$corner.spef"
done
[ -z "$missing" ] || give_up "missing or empty:$missing"
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.v "$out"/*.spef "$out"/*.status

# TOP LEVELS
timeout 1200 python3 scripts/model_top.py "$views" "$out" $corners > "$out/top.log" 2>&1 \
    || give_up "top level not written, see $out/top.log"
cat "$out/top.log"

# SESSIONS
# A model and a flat session per variant, mode and corner, at most four at a time. The loaded variant hangs a
# CKINVDCx20 input on every timed block pin net. set_load can't be used for it, because on a net with SPEF
# parasitics sta takes the set_load value as the whole wire and drops the RC network of the port.
[ "$jobs" -le 4 ] || jobs=4
run_session() {
    local case=$1 variant=$2 mode=$3 corner=$4
    local name=${case}_${variant}_${mode}_$corner
    CHECK_CASE=$case CHECK_VARIANT=$variant MODE=$mode CORNER=$corner CHECK_VIEWS=$views CHECK_OUT=$out \
        CHECK_FIGURES=$out/$name.txt timeout 3600 sta -no_init -no_splash -exit scripts/model_top.tcl \
        > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
}
running=0
for mode in $modes; do
    for corner in $corners; do
        for variant in $variants; do
            for case in flat model; do
                run_session $case $variant $mode $corner &
                running=$((running + 1))
                if [ $running -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
            done
        done
    done
done
wait

# COMPARISON
# The difference is the model's slack less the flat one, so a positive one is optimistic.
compare() {
    awk -v label="$1" -v tolerance="$tolerance" '
        function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
        FNR == 1 { file++ }
        {
            key = $1 " " $2 " " $3
            if (NF != 4 || !($2 == "input" || $2 == "output") || !($3 == "setup" || $3 == "hold") ||
                !(number($4) || $4 == "none") || (file == 1 && key in model) || (file == 2 && key in flat)) {
                printf "FAIL    %s: unparsed or repeated line %d of the %s figures: %s\n", label, FNR,
                    file == 1 ? "model" : "flat", $0
                next
            }
            if (file == 1) { model[key] = $4; order[++count] = key } else flat[key] = $4
        }
        END {
            for (key in flat) if (!(key in model)) printf "FAIL    %s %s: in the flat figures only\n", label, key
            for (i = 1; i <= count; i++) {
                key = order[i]
                split(key, part, " ")
                group = part[2] " " part[3]
                if (!(key in flat)) { printf "FAIL    %s %s: in the model figures only\n", label, key; continue }
                m = model[key]
                f = flat[key]
                if (m == "none" && f == "none") { none[group]++; print "ok"; continue }
                if (m == "none" || f == "none") {
                    printf "FAIL    %s %s: model %s, flat %s\n", label, key, m, f
                    continue
                }
                d = m - f
                rows[group]++
                if (!(group in worst) || d > worst[group]) { worst[group] = d; worst_key[group] = part[1] }
                if (!(group in best) || d < best[group]) best[group] = d
                if (d > tolerance) {
                    printf "FAIL    %s %s: model %.2f ps, flat %.2f ps, optimistic by %.2f ps\n", label, key, m, f, d
                } else {
                    print "ok"
                }
            }
            if (length(rows) == 0) printf "FAIL    %s: no pin has a path in both cases\n", label
            for (group in rows) {
                printf "range   %-22s %-12s %4d pins  %+8.2f to %+8.2f ps  most optimistic %s%s\n", label, group,
                    rows[group], best[group], worst[group], worst_key[group],
                    (group in none) ? sprintf(", %d with no path in either", none[group]) : ""
            }
        }' "$2" "$3"
}

passed=0
failed=0
summary=$out/summary.txt
: > "$summary"
for mode in $modes; do
    for corner in $corners; do
        for variant in $variants; do
            label="$mode $corner $variant"
            session_ok=1
            for case in model flat; do
                name=${case}_${variant}_${mode}_$corner
                status=$(cat "$out/$name.status" 2>/dev/null || echo none)
                if [ "$status" != 0 ] || [ ! -s "$out/$name.txt" ]; then
                    echo "FAIL    $label: $case session exit $status, see $out/$name.log"
                    failed=$((failed + 1))
                    session_ok=0
                fi
            done
            [ $session_ok = 1 ] || continue
            while IFS= read -r line; do
                case "$line" in
                    ok) passed=$((passed + 1)) ;;
                    range*) echo "$line" >> "$summary" ;;
                    *) failed=$((failed + 1)); echo "$line" >> "$summary" ;;
                esac
            done < <(compare "$label" "$out/model_${variant}_${mode}_$corner.txt" "$out/flat_${variant}_${mode}_$corner.txt")
        done
    done
done
grep "^FAIL" "$summary" > "$out/failures.txt"
echo "$(wc -l < "$out/failures.txt") failing rows are listed in $out/failures.txt"
grep "^range" "$summary"
echo "model top: $passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
