#!/usr/bin/env bash
# Builds the top-level testbench and runs it: tests/bench.sh [test ...]; BENCH_PLUSARGS adds plusargs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
folder=build/bench/sim
mkdir -p "$folder"

# bench runs, one plusargs string each; +period_ns is added last as the sign-off does
runs=(
    "+test=workload"
    "+test=lightmix +seed=1"
    "+test=swap +seed=2"
    "+test=backpressure +seed=3"
    "+test=backpressure +seed=8"
    "+test=core_reset +seed=4"
    "+test=fabric_reset +seed=5"
    "+test=ahb +seed=6"
    "+test=numeric +seed=7"
    "+test=starvation +seed=9"
    "+test=starvation +seed=10"
)
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 1

# design files from design.json, macro models, then the bench
listed() {
    python3 - "$@" <<'PYTHON'
import json
import sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value))
PYTHON
}
mapfile -t design < <(listed files)
mapfile -t bench < <(listed bench files)
if [ ${#design[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ]; then
    echo "design.json lists no design or bench files"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
models=(rtl/models/*.sv)

echo "build: ${#design[@]} design files, ${#models[@]} macro models, ${#bench[@]} bench files"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique -j 2 --build-jobs 2 --Mdir "$folder/obj" --top-module vle_tb \
        -o bench "${design[@]}" "${models[@]}" "${bench[@]}" > "$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log"
    echo "build failed, see $folder/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

passed=0
failed=0
total_ms=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
    if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx -- "$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')"; then
        continue
    fi
    log="$folder/run.$name.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout 600 "$folder/obj/bench" +verilator+seed+1 $plusargs ${BENCH_PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1
    code=$?
    ms=$((($(date +%s%N) - start) / 1000000))
    total_ms=$((total_ms + ms))

    # verdict: the last line before Verilator's own report, with no failure printed anywhere
    last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1)
    verdict=FAIL
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    figure=$(grep -h '^FIGURE ' "$log" | tr '\n' ' ')
    printf '%-34s %s  %3d.%03d s  %s\n' "$name" "$verdict" $((ms / 1000)) $((ms % 1000)) "$figure"
    if [ $verdict = FAIL ]; then
        grep -m 3 -E 'ERROR|ASSERT|%Error' "$log" | sed 's/^/    /'
    fi
done
printf 'total %d.%03d s\n' $((total_ms / 1000)) $((total_ms % 1000))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
