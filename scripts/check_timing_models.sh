#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
views=${1:-$build/views}
database=${CHECK_DB:-$build/final.odb}
parasitics=${CHECK_PARASITICS:-spef}
out=${CHECK_OUT:-build/timing_models}
threads=${CHECK_THREADS:-4}
modes=${CHECK_MODES:-func shift capture bist}
corners=${CHECK_CORNERS:-SS FF}
passed=0
failed=0

# TOLERANCE
# The model's setup and hold values are scalars and its clock-to-output tables are indexed by load only, all
# found at the slew (none, as set_driving_cell is ignored) and load (4 fF) used here, so the model repeats the
# block's slacks up to three terms. The Liberty values are rounded to 5 decimals. Linear interpolation of a
# load table between its 2.88 and 5.76 fF points is off by at most 0.12 ps at SS, from the tables' curvature.
# The model leaves out the delay of the output port's own wire, which was 0.3 to 0.5 ps on the final database
# of run l3-e. 2 ps covers the three.
# Both sessions keep the SDC's derates. write_timing_model sets them aside, and a derate applied to the model
# reaches its clock-to-output delays but not its setup and hold values, so flow/timing_model_fit.tcl fits
# every setup and hold value of the hand-off model to the block's derated slack. The input rows here are
# among the fitted values, so they confirm that the fit reached the model as read by sta; they are not an
# independent measure of it. Given the model as write_timing_model wrote it (views_raw/), the input rows fail
# by 5 to 20 ps (126 ps on scan_en in shift at SS, run l3-f).
# An output hold row times the port's early path against the SDC's -min output delay. The hand-off model's
# clock-to-output tables come from the late path, and read for the early side they put output hold 5.6 to 22.3 ps
# above the block's on these ports (run l3-i). The model session therefore reads the hand-off model with -max and
# the early model (_min) with -min, as the top level must, and the row is held to the same tolerance, because an
# output hold that the model overstates is optimistic at the top level. The early tables are fitted to the
# block's output hold slacks without the output load (flow/timing_model_fit.tcl), so these rows mainly confirm
# that the top level gets the early model's arcs.
tolerance=2.0

result() {
    if [ "$1" = 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    echo "$2"
}

fail_session() {
    failed=$((failed + 1))
    printf "FAIL    %-8s %-7s %s\n" "$1" "$2" "$3"
}

for tool in openroad sta timeout; do
    command -v $tool > /dev/null || { echo "FAIL    no $tool on PATH"; echo "timing models: 0 passed, 1 failed"; exit 1; }
done
mkdir -p "$out"

printf "%-7s %-8s %-7s %-22s %-16s %9s %9s %9s\n" result mode corner port arc "block ps" "model ps" "diff ps"
for mode in $modes; do
    # ARCS
    # Every mode has a port each way on clk, aclk and tck, and a scan chain's ends, whose SI pin is timed
    # whatever scan_en is. scan_en itself is added in shift only, because every other mode holds it at 0 by
    # case analysis and leaves it no arc. test_mode is held in every mode.
    inputs="s_axis_pilot_tdata[0] s_axil_wdata[0] tdi scan_in[0]"
    outputs="m_axis_derot_tdata[0] s_axil_rdata[0] tdo scan_out[0]"
    if [ "$mode" = shift ]; then inputs="$inputs scan_en"; fi
    expected=""
    for port in $inputs; do expected="$expected $port:setup $port:hold"; done
    for port in $outputs; do expected="$expected $port:output $port:output_hold"; done

    # The scan_out gate holds the port at 0 wherever test_mode is 0, so func and bist must show no arc there.
    absent=""
    if [ "$mode" = func ] || [ "$mode" = bist ]; then absent="scan_out[0]:output scan_out[0]:output_hold"; fi

    for corner in $corners; do
        name=${mode}_$corner
        model=$views/corvallis_afc_$name.lib
        min_model=$views/corvallis_afc_${name}_min.lib
        spef_variable=CHECK_SPEF_$corner
        spef=${!spef_variable:-$build/final_$corner.spef}
        block_figures=$out/block_$name.txt
        model_figures=$out/model_$name.txt
        rm -f "$block_figures" "$model_figures"

        missing=""
        for file in "$database" "$model" "$min_model" $([ "$parasitics" = spef ] && echo "$spef"); do
            [ -s "$file" ] || missing="$missing $file"
        done
        if [ -n "$missing" ]; then
            fail_session "$mode" "$corner" "missing or empty:$missing"
            continue
        fi

        # BLOCK
        MODE=$mode CORNER=$corner THREADS=$threads CHECK_DB=$database CHECK_PARASITICS=$parasitics CHECK_SPEF=$spef \
            CHECK_INPUTS="$inputs" CHECK_OUTPUTS="$outputs" CHECK_FIGURES=$block_figures \
            timeout 3600 openroad -no_init -no_splash -exit -threads "$threads" scripts/timing_model_block.tcl \
            > "$out/block_$name.log" 2>&1
        status=$?
        if [ $status != 0 ] || [ ! -s "$block_figures" ]; then
            fail_session "$mode" "$corner" "block session exit $status, see $out/block_$name.log"
            continue
        fi

        # MODEL
        MODE=$mode CORNER=$corner CHECK_MODEL=$model CHECK_MIN_MODEL=$min_model CHECK_WRAPPER=$out/wrapper_$name.v \
            CHECK_FIGURES=$block_figures CHECK_RESULTS=$model_figures \
            timeout 600 sta -no_init -no_splash -exit -threads "$threads" scripts/timing_model_cell.tcl \
            > "$out/model_$name.log" 2>&1
        status=$?
        if [ $status != 0 ] || [ ! -s "$model_figures" ]; then
            fail_session "$mode" "$corner" "model session exit $status, see $out/model_$name.log"
            continue
        fi

        # COMPARISON
        # The difference is the model's slack less the block's, so a positive one is optimistic. The port
        # arrival or required time must agree to 0.01 ps, or the two slacks do not answer the same question.
        while IFS= read -r line; do
            case "$line" in
                ok*) result 0 "$line" ;;
                *) result 1 "$line" ;;
            esac
        done < <(awk -v mode="$mode" -v corner="$corner" -v expected="$expected" -v absent="$absent" -v tolerance="$tolerance" '
            function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
            function row(status, port, kind, block, model, difference, note) {
                label = kind == "output" ? "clock-to-output" : kind == "output_hold" ? "output hold" : "input " kind
                printf "%-7s %-8s %-7s %-22s %-16s %9s %9s %9s%s\n", status, mode, corner, port, label, block, model,
                    difference, note == "" ? "" : "   " note
            }
            FNR == 1 { file++ }
            {
                key = $1 ":" $2
                if (file == 1) {
                    block_count[key]++
                    if (NF == 3 && $3 == "none") block[key] = "none"
                    else if (NF == 6 && number($5) && number($6)) { block[key] = $5; block_edge[key] = $6 }
                    else block[key] = "unparsed"
                } else {
                    model_count[key]++
                    if (NF == 3 && ($3 == "none" || number($3))) model[key] = $3
                    else if (NF == 4 && number($3) && number($4)) { model[key] = $3; model_edge[key] = $4 }
                    else model[key] = "unparsed"
                }
            }
            END {
                split(absent, held, " ")
                for (i in held) is_absent[held[i]] = 1
                count = split(expected, arcs, " ")
                for (i = 1; i <= count; i++) {
                    key = arcs[i]
                    split(key, part, ":")
                    port = part[1]
                    kind = part[2]
                    b = block[key]
                    m = model[key]
                    if (block_count[key] != 1 || model_count[key] != 1) {
                        row("FAIL", port, kind, "-", "-", "-", "figures missing or repeated")
                    } else if (b == "unparsed" || m == "unparsed") {
                        row("FAIL", port, kind, "-", "-", "-", "unparsed figures")
                    } else if (key in is_absent) {
                        if (b == "none" && m == "none") row("ok", port, kind, "none", "none", "-", "held by the test_mode gate")
                        else row("FAIL", port, kind, b, m, "-", "a path where the test_mode gate should hold the port")
                    } else if (b == "none" && m == "none") {
                        if (kind == "hold") row("ok", port, kind, "none", "none", "-", "no hold check in the block or the model")
                        else row("FAIL", port, kind, "none", "none", "-", "no path in this mode")
                    } else if (b == "none" || m == "none") {
                        row("FAIL", port, kind, b, m, "-", "path in one view only")
                    } else {
                        difference = m - b
                        note = ""
                        if ((model_edge[key] - block_edge[key]) ^ 2 > 0.01 ^ 2) {
                            note = sprintf("port timing %.2f ps in the model, %.2f ps in the block", model_edge[key],
                                block_edge[key])
                        } else if (difference ^ 2 > tolerance ^ 2) {
                            note = sprintf("over %.2f ps", tolerance)
                        }
                        row(note == "" ? "ok" : "FAIL", port, kind, sprintf("%.2f", b), sprintf("%.2f", m),
                            sprintf("%.2f", difference), note)
                    }
                }
            }' "$block_figures" "$model_figures")
    done
done

echo "timing models: $passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
