#!/bin/bash
set -euo pipefail

flow_dir=$(cd "$(dirname "$0")" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
build=${BUILD:-$(dirname "$flow_dir")/build/flow}

# KLAYOUT TECHNOLOGY
# KLayout looks for the .lyt's LEF files relative to the DEF's folder, and a DEF streamed without them loses its
# vias with only a warning. The technology file is therefore written for the folder of final.def.
python3 "$flow_home/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" \
    --reference-dir "$build" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
        "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
        "$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeram7_64x28.lef"

# STREAM OUT
# The platform ships no GDS for either fakeram. Both are named in GDS_ALLOW_EMPTY and stay empty cells.
rm -f "$build/final.gds" "$build/final_unchecked.gds"
GDS_ALLOW_EMPTY='^(fakeram_256x128|fakeram7_64x28)$' klayout -zz \
    -rd design_name=corvallis_afc \
    -rd in_def="$build/final.def" \
    -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
    -rd seal_file= \
    -rd out_file="$build/final_unchecked.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map= \
    -r "$flow_home/util/def2stream.py"

# VIA CHECK
klayout -zz -rd def_file="$build/final.def" -rd gds_file="$build/final_unchecked.gds" -r "$flow_dir/check_gds.py"
mv "$build/final_unchecked.gds" "$build/final.gds"
