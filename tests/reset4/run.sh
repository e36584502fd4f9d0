#!/usr/bin/env bash
# Four-state reset run of the top in Icarus: tests/reset4/run.sh [--bad-input] [DESIGN_JSON]
# DESIGN_JSON names a revision's sources (build/rev/REVISION/design.json); its macro models lie beside it
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/verif/reset4
mode=good
if [ "${1:-}" = "--bad-input" ]; then
    mode=bad
    shift
fi
design_json=${1:-design.json}
if [ $# -gt 1 ] || { [ $mode = bad ] && [ "$design_json" != design.json ]; }; then
    echo "usage: tests/reset4/run.sh [--bad-input] [DESIGN_JSON] (the bad input is made from design.json)"
    exit 2
fi
if [ ! -f "$design_json" ]; then
    echo "FAIL $design_json does not exist"
    exit 1
fi
source_root=$(dirname "$design_json")
folder=$folder/$mode
if [ "$design_json" != design.json ]; then
    folder=$folder-$(basename "$source_root")
fi
rm -rf "$folder"
mkdir -p "$folder"

for tool in iverilog vvp python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool is not installed"
        exit 1
    fi
done

mapfile -t design < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design_json")
if [ ${#design[@]} -eq 0 ]; then
    echo "FAIL design.json lists no design files"
    exit 1
fi
models=("$source_root"/rtl/models/*.sv)

# The bad input is a copy of the RTL whose color link valid flop has lost its reset.
if [ $mode = bad ]; then
    mkdir -p "$folder/copy"
    cp -r rtl "$folder/copy/"
    target=$folder/copy/rtl/vle_out_fifo.sv
    before=$(wc -l < "$target")
    sed -i "/^ *col_out_valid <= 1'b0;$/d" "$target"
    after=$(wc -l < "$target")
    if [ $((before - after)) -ne 1 ]; then
        echo "FAIL the edit of $target removed $((before - after)) lines, not 1"
        exit 1
    fi
    design=("${design[@]/#/$folder/copy/}")
    models=("${models[@]/#/$folder/copy/}")
fi

# build; the command file gives the bench's time unit to every module
printf '+timescale+1ns/1ps\n' > "$folder/files.cmd"
printf '%s\n' "${design[@]}" "${models[@]}" tests/reset4/vle_reset4_tb.sv >> "$folder/files.cmd"
if ! iverilog -g2012 -gsupported-assertions -s vle_reset4_tb -o "$folder/reset4.vvp" -c "$folder/files.cmd" \
        > "$folder/build.log" 2>&1; then
    grep -v "constant selects" "$folder/build.log" | head -n 10
    echo "FAIL build, see $folder/build.log"
    exit 1
fi

timeout 60 vvp -n "$folder/reset4.vvp" > "$folder/run.log" 2>&1
code=$?
cat "$folder/run.log"
last=$(grep -v -E '^\s*$|\$finish called' "$folder/run.log" | tail -n 1)

# good input: a clean pass; bad input: the unknown valid must be found
if [ $mode = good ]; then
    if [ $code -eq 0 ] && [ "$last" = "RESET4 PASS" ] && ! grep -q '^FAIL' "$folder/run.log"; then
        echo "reset4: pass"
        exit 0
    fi
    echo "reset4: FAIL (exit code $code), log in $folder/run.log"
    exit 1
fi
if [ $code -eq 0 ] && grep -q '^FAIL col_out_valid is ' "$folder/run.log" && [[ "$last" == "RESET4 FAIL, "* ]]; then
    echo "reset4 bad input: the check failed as expected"
    exit 0
fi
echo "reset4 bad input: FAIL, the check did not find the unknown col_out_valid (exit code $code)"
exit 1
