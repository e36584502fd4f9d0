#!/bin/sh
# Crossing and AHB unit bench of the fabric modules; usage: run.sh [seeds]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/fabric/unit}
seeds=${1:-8}
rtl="$root/rtl/vle_fabric_pkg.sv $root/rtl/vle_sync.sv $root/rtl/vle_reset_sync.sv $root/rtl/vle_fp32_to_fp24.sv
     $root/rtl/vle_ahb.sv $root/rtl/vle_core_ctl.sv"
mkdir -p "$build"

# converter against the model
python3 "$root/tests/unit/fabric/fp32_vectors.py" "$build/fp32_vectors.hex" 50000
verilator --binary -j 2 --build-jobs 2 --top-module tb_fp32_to_fp24 -Mdir "$build/fp32" \
    "$root/rtl/vle_fp32_to_fp24.sv" "$root/tests/unit/fabric/tb_fp32_to_fp24.sv" > "$build/fp32_build.log"
"$build/fp32/Vtb_fp32_to_fp24" +vectors="$build/fp32_vectors.hex" > "$build/fp32.log"
failed=0
if ! grep -q "^TEST PASSED" "$build/fp32.log"; then
    failed=1
fi
grep "^TEST" "$build/fp32.log"

# crossings
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal --top-module tb_fabric -Mdir "$build/fabric" \
    $rtl "$root/tests/unit/fabric/tb_fabric.sv" > "$build/fabric_build.log" 2>&1
for test in commands back_to_back_swap swap_timing core_reset_pending core_reset_short fabric_reset_swap \
            first_cycle random latency; do
    seed=1
    while [ "$seed" -le "$seeds" ]; do
        log="$build/$test.$seed.log"
        "$build/fabric/Vtb_fabric" +test="$test" +seed="$seed" > "$log" 2>&1 || true
        if grep -q "^TEST PASSED" "$log"; then
            grep "^TEST" "$log"
        else
            echo "TEST FAILED $test seed $seed (see $log)"
            grep "^ERROR" "$log" | head -5
            failed=1
        fi
        seed=$((seed + 1))
    done
done

if [ "$failed" -ne 0 ]; then
    echo "fabric unit bench FAILED"
    exit 1
fi
echo "fabric unit bench passed"
