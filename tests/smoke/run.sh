#!/usr/bin/env bash
# Smoke run of the top with one vertex and one light. Extra arguments go to the bench as plusargs
# (+case=FOLDER for another case folder, +backpressure, +gaps, +hold=N).
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/smoke
mkdir -p "$folder"

python3 tests/smoke/smoke_case.py "$folder/case"

mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
if [ ${#design[@]} -eq 0 ]; then
    echo "design.json lists no design files"
    exit 1
fi

verilator --binary --timing --assert --timescale 1ps/1ps -j 2 --build-jobs 2 -Wno-lint -Wno-style --top-module vle_smoke_tb \
    -y rtl -Mdir "$folder/obj" -o smoke "${design[@]}" rtl/models/*.sv tests/smoke/vle_smoke_tb.sv \
    > "$folder/build.log" 2>&1 || { tail -30 "$folder/build.log"; exit 1; }

"$folder/obj/smoke" "+case=$folder/case" "$@" | tee "$folder/run.log"
grep -q "^PASS$" "$folder/run.log"
