#!/usr/bin/env bash
# Scan shift simulation through every chain: tests/scan/run.sh [--bad-input] [NETLIST [CHAINS]]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bad_input=0
if [ "${1:-}" = "--bad-input" ]; then
    bad_input=1
    shift
fi
netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/reports/scan_chains.txt}
broken_chain=2
macro_models=(rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv)

fail() {
    echo "$1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

step_start=$SECONDS
step_done() {
    echo "$1 took $((SECONDS - step_start)) s"
    step_start=$SECONDS
}

# Tools and inputs
for tool in python3 yosys verilator; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$netlist" "$chains" "${macro_models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

folder=build/scan/shift
if [ "$bad_input" -eq 1 ]; then
    folder=build/scan/bad_input
fi
rm -rf "$folder"
mkdir -p "$folder"

# Bad input: the same netlist with one chain broken
if [ "$bad_input" -eq 1 ]; then
    python3 tests/scan/chains.py break --netlist "$netlist" --chains "$chains" --chain "$broken_chain" \
        --out "$folder/vle_broken.v" || fail "could not break chain $broken_chain"
    netlist=$folder/vle_broken.v
fi

# Cell models from the kit's Liberty functions, one file per group and threshold voltage
liberty_reads=""
for flavor in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        files=("$lib_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*)
        [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] || fail "expected one $group $flavor SS Liberty file in $lib_dir"
        liberty_reads+="read_liberty -ignore_miss_func ${files[0]}; "
    done
done
yosys -q -l "$folder/cells.log" -p "$liberty_reads write_verilog -noattr $folder/liberty_cells.v" > /dev/null \
    || fail "Yosys could not write the cell models, see $folder/cells.log"
step_done "cell models"

# Chains traced in the netlist, and the plusargs of the bench
python3 tests/scan/chains.py prepare --netlist "$netlist" --chains "$chains" --cells "$folder/liberty_cells.v" \
    "${macro_models[@]/#/--macro-model=}" --out "$folder" || fail "could not trace the chains"
step_done "trace"

# The C++ is built at -O0: it halves the build of the 60 MB model, and 2,000 cycles run in a second anyway
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module vle_scan_tb -Mdir "$folder/obj" -o scan_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/scan/vle_scan_tb.sv "$netlist" "$folder/liberty_cells.v" "$folder/extra_cells.v" "${macro_models[@]}" \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; fail "Verilator build failed"; }
step_done "Verilator build"

# Flops start from random values, which the shift must flush
mapfile -t plusargs < "$folder/plusargs"
"$folder/obj/scan_sim" +verilator+seed+11 +verilator+rand+reset+2 "${plusargs[@]}" > "$folder/sim.log" 2>&1 \
    || { tail -5 "$folder/sim.log"; echo "the simulation exited with an error"; }
step_done "simulation"

if [ "$bad_input" -eq 1 ]; then
    python3 tests/scan/chains.py judge --trace "$folder/trace.json" --log "$folder/sim.log" --expect-fail "$broken_chain"
else
    python3 tests/scan/chains.py judge --trace "$folder/trace.json" --log "$folder/sim.log"
fi
