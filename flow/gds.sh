#!/usr/bin/env bash
# GDS of vle, streamed by KLayout from the final DEF with the kit's cell layouts. The register-file macros
# have no layout in the kit, so they stay empty cells.
set -euo pipefail
out=${FLOW_OUT:-build/flow}
platform=$FLOW_HOME/platforms/asap7
objects=$out/objects
mkdir -p "$objects"

# The technology file's LEF paths count from the DEF's folder
cp "$platform/lef/asap7_tech_1x_201209.lef" "$objects/klayout_tech.lef"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$objects/klayout.lyt" \
    --lef-files "$objects/klayout_tech.lef" \
        "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
        "$platform"/lef/{fakeregfile_64x64,fakeregfile_128x64,fakeram7_256x32}.lef \
    --reference-dir "$out"

GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=vle \
    -rd in_def="$out/6_final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file="$out/6_final.gds" \
    -rd tech_file="$objects/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
test -s "$out/6_final.gds"
