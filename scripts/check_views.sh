#!/bin/bash
set -uo pipefail

views=${1:-build/flow/views}
top=corvallis_afc
modes="func shift capture bist"
corners="SS FF"
passed=0
failed=0

result() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "ok    $2${3:+: $3}"
    else
        failed=$((failed + 1))
        echo "FAIL  $2${3:+: $3}"
    fi
}

# FILES
files="$top.lef ${top}_m7_bands.txt $top.v $top.gds common.sdc ${top}_scan.stil tap_instructions.rst"
for corner in $corners; do files="$files ${top}_$corner.spef"; done
for mode in $modes; do
    files="$files $mode.sdc"
    for corner in $corners; do files="$files ${top}_${mode}_$corner.lib ${top}_${mode}_${corner}_min.lib"; done
done
for file in $files; do
    if [ -s "$views/$file" ]; then result 0 "$file"; else result 1 "$file" "missing or empty"; fi
done

# SDC FILE READS
# The top level reads the SDC views with nothing else of the block's around them. Every command that can read a
# file must name an SDC view beside the file itself, in the form the mode files use.
beside='^source \[file join \[file dirname \[info script\]\] ([A-Za-z0-9_.-]+\.sdc)\][[:space:]]*$'
readers='(^|[[:space:];{[])(source|open|load|exec|read_[a-z_]+)([[:space:]]|$)'
mapfile -t sdcs < <({ for mode in common $modes; do echo "$views/$mode.sdc"; done; ls "$views"/*.sdc 2>/dev/null; } | sort -u)
for sdc in "${sdcs[@]}"; do
    name=$(basename "$sdc")
    if [ ! -r "$sdc" ]; then
        result 1 "$name reads no file outside the views" "missing or unreadable"
        continue
    fi
    count=0
    outside=0
    first=""
    while IFS= read -r line; do
        text=$(echo "${line#*:}" | sed 's/^[[:space:]]*//')
        [[ "$text" == \#* ]] && continue
        count=$((count + 1))
        if [[ "$text" =~ $beside ]] && [ "${BASH_REMATCH[1]}" != "$name" ] && [ -f "$views/${BASH_REMATCH[1]}" ]; then
            continue
        fi
        outside=$((outside + 1))
        first=${first:-"line ${line%%:*}: $text"}
    done < <(grep -nE "$readers" "$sdc")
    if [ "$outside" != 0 ]; then
        result 1 "$name reads no file outside the views" "reading lines $count, $outside outside the views, first $first"
    else
        result 0 "$name reads no file outside the views" "reading lines $count, each of a view beside it"
    fi
done

# LEF PINS
# Every bit of every port in the netlist's module header must be a PIN of the abstract.
ports=$(awk -v top="$top" '
    $1 == "module" && $2 ~ "^" top "[ (]*$" { inside = 1 }
    inside && /^ *endmodule/ { exit }
    inside && $1 ~ /^(input|output|inout)$/ {
        line = $0
        gsub(/[;,]/, " ", line)
        count = split(line, word, " ")
        if (word[2] ~ /^\[/) {
            split(substr(word[2], 2, length(word[2]) - 2), range, ":")
            low = range[1] < range[2] ? range[1] : range[2]
            high = range[1] < range[2] ? range[2] : range[1]
            for (i = 3; i <= count; i++) for (bit = low; bit <= high; bit++) print word[i] "[" bit "]"
        } else {
            for (i = 2; i <= count; i++) print word[i]
        }
    }' "$views/$top.v" 2>/dev/null | sort -u)
pins=$(awk '$1 == "PIN" { print $2 }' "$views/$top.lef" 2>/dev/null | sort -u)
if [ -z "$ports" ]; then
    result 1 "LEF pins" "no ports read from $top.v"
elif [ -z "$pins" ]; then
    result 1 "LEF pins" "no PIN in $top.lef"
else
    missing=$(comm -23 <(echo "$ports") <(echo "$pins"))
    if [ -z "$missing" ]; then
        result 0 "LEF pins" "$(echo "$ports" | wc -l) ports"
    else
        result 1 "LEF pins" "$(echo "$missing" | wc -l) ports without a PIN, first $(echo "$missing" | head -1)"
    fi
fi

# LEF M7 BANDS
# The reserved bands must stay free of obstructions, and the block's own M7 shapes must still be obstructed.
m7_status=$(awk '
    FNR == 1 { file++ }
    file == 1 && $1 == "band" && NF == 3 { left[++bands] = $2; right[bands] = $3; open += $3 - $2; next }
    file == 1 && /^#/ { next }
    file == 1 { bad = "unparsed band line " FNR; next }
    $1 == "SIZE" && $3 == "BY" { width = $2 }
    $1 == "OBS" { inside = 1; next }
    inside && $1 == "END" { inside = 0 }
    inside && $1 == "LAYER" { layer = $2 }
    inside && $1 == "RECT" && layer == "M7" {
        rects++
        x1 = $2 < $4 ? $2 : $4
        x2 = $2 < $4 ? $4 : $2
        for (i = 1; i <= bands; i++) if (x1 < right[i] - 0.001 && x2 > left[i] + 0.001) over++
    }
    END {
        if (bad) print bad
        else if (!bands) print "no bands"
        else if (!width) print "no SIZE in the abstract"
        else if (!rects) print "no M7 obstruction"
        else if (over) print over " M7 obstructions over a band"
        else if (open / width < 0.30) printf "bands cover %.1f%% of the width\n", 100 * open / width
        else printf "ok %d bands, %.1f%% of the width, %d M7 obstructions outside them\n", bands, 100 * open / width, rects
    }' "$views/${top}_m7_bands.txt" "$views/$top.lef" 2>/dev/null || echo "unreadable")
case "$m7_status" in
    ok*) result 0 "LEF M7 bands" "${m7_status#ok }" ;;
    *) result 1 "LEF M7 bands" "${m7_status:-unreadable}" ;;
esac

# LEF SUPPLY PINS
for supply in VDD VSS; do
    layers=$(awk -v pin="$supply" '
        $1 == "PIN" && $2 == pin { inside = 1; next }
        inside && $1 == "END" && $2 == pin { inside = 0 }
        inside && $1 == "LAYER" { print $2 }' "$views/$top.lef" 2>/dev/null | sort -u | tr '\n' ' ')
    if [[ " $layers " == *" M9 "* ]]; then
        result 0 "LEF $supply pin on M9" "layers $layers"
    else
        result 1 "LEF $supply pin on M9" "layers ${layers:-none}"
    fi
done

# LIBERTY LIBRARY, CELL AND CLOCK
# The early model (_min) is read beside the hand-off model, so it must carry a library name of its own.
for mode in $modes; do
    for corner in $corners; do
        for library in ${top}_${mode}_$corner ${top}_${mode}_${corner}_min; do
            lib="$views/$library.lib"
            status=$(awk -v top="$top" -v library="$library" '
                NR == 1 { line = $0; gsub(/[ \t"]/, "", line); named = (line == "library(" library "){") }
                /^[ \t]*cell[ \t]*\(/ { line = $0; gsub(/[ \t"]/, "", line); if (line == "cell(" top "){") cell = 1 }
                /^[ \t]*pin[ \t]*\(/ { line = $0; gsub(/[ \t"]/, "", line); clock_pin = (cell && line == "pin(clk){") }
                clock_pin && /^[ \t]*clock[ \t]*:[ \t]*true/ { clock = 1 }
                END {
                    print (named ? "" : "no library " library " ") (cell ? "" : "no cell " top) \
                        (cell && !clock ? "no clock pin clk" : "")
                }' "$lib" 2>/dev/null || echo "unreadable")
            if [ -f "$lib" ] && [ -z "$status" ]; then
                result 0 "$library.lib library, cell and clk"
            else
                result 1 "$library.lib library, cell and clk" "${status:-missing}"
            fi
        done
    done
done

echo "views: $passed passed, $failed failed"
[ "$failed" = 0 ]
