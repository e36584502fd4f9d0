#!/bin/sh
# Build and run the arithmetic unit benches against vectors from model/fp24.py
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/arith}
vectors=${VECTORS:-$build/vectors}

mkdir -p "$build"
if [ -z "${VECTORS:-}" ]; then
    python3 "$root/tests/unit/gen_vectors.py" --output "$vectors"
fi

status=0

# the committed ROM must be what the generator writes now
python3 "$root/model/sfu_tables.py" --output "$build/vle_sfu_rom.sv"
if ! cmp -s "$build/vle_sfu_rom.sv" "$root/rtl/vle_sfu_rom.sv"; then
    echo "FAIL rtl/vle_sfu_rom.sv differs from model/sfu_tables.py output"
    status=1
fi
for unit in fma sfu spec in_conv out; do
    case $unit in
        fma) sources="rtl/vle_fma.sv" ;;
        sfu) sources="rtl/vle_sfu_rom.sv rtl/vle_sfu.sv" ;;
        spec) sources="rtl/vle_spec.sv" ;;
        in_conv) sources="rtl/vle_fp32_to_fp24.sv rtl/vle_in_conv.sv" ;;
        out) sources="rtl/vle_out.sv" ;;
    esac
    objects=$build/obj_$unit
    (cd "$root" && verilator --cc --exe --build -j 2 -O2 -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
        --Mdir "$objects" --top-module "vle_$unit" rtl/vle_arith_pkg.sv $sources \
        "tests/unit/tb_vle_$unit.cpp" -o tb > "$build/build_$unit.log" 2>&1) || {
        echo "FAIL vle_$unit: build failed, see $build/build_$unit.log"
        status=1
        continue
    }
    "$objects/tb" "$vectors/$unit.vec" || status=1
done

python3 "$root/tests/unit/sfu_accuracy.py" --jobs 2 || status=1

if [ $status -ne 0 ]; then
    echo "FAIL unit benches"
else
    echo "PASS unit benches"
fi
exit $status
