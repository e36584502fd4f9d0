#!/usr/bin/env bash
# Sign-off of one built revision: the sign-off command on its whole configuration, then the project's own checks
# of what it does not measure. tests/signoff_all.sh [base|eco_a|eco_b]; base by default. Every step runs; the
# script fails if any failed.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
revision=${1:-base}
case $revision in
    base)
        config=signoff/vle.toml
        flow=build/flow
        design_json=design.json
        ;;
    eco_a | eco_b)
        config=signoff/vle_$revision.toml
        flow=build/rev/$revision/flow
        design_json=build/rev/$revision/design.json
        ;;
    *)
        echo "usage: tests/signoff_all.sh [base|eco_a|eco_b]"
        exit 2
        ;;
esac
logs=build/checks/$revision
mkdir -p "$logs"
failed=()

step() {
    local name=$1
    shift
    echo "== $revision $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $revision $name"
    else
        echo "FAIL $revision $name, see $logs/$name.log"
        tail -n 20 "$logs/$name.log" | sed 's/^/    /'
        failed+=("$name")
    fi
}

# OPEN passes here only because every miss stands in signoff/pending; PASS is the sign-off. The run renews the
# revision's rows of runs/signoff.csv, to be committed with the run record.
signoff_whole() {
    signoff run "$config" --record -j "${SIGNOFF_CORES:-7}" | tee "$logs/signoff_whole.out"
    grep -qE "^SIGNOFF (PASS|OPEN)" "$logs/signoff_whole.out"
}

step signoff_whole signoff_whole
step scan_shift tests/scan/run.sh "$flow/6_final.v" "$flow/reports/scan_chains.txt"
step scan_shift_bad_input tests/scan/run.sh --bad-input "$flow/6_final.v" "$flow/reports/scan_chains.txt"
step reset_four_state tests/reset4/run.sh "$design_json"
# The metrics and the clock report run on the built files directly, since make would take the flow's rules for them.
# Every revision keeps the base floorplan.
openroad_run() {
    openroad -no_init -no_splash -exit "$@"
}
design_metrics() {
    FLOW_OUT=$flow METRICS_DB=$flow/6_final.odb METRICS_FLOORPLAN_DB=build/flow/2_2_scan.odb \
        openroad_run flow/design_metrics.tcl
}
clock_report() {
    FLOW_OUT=$flow CLOCK_DB=$flow/6_final.odb CLOCK_CORNER=ss CLOCK_SPEF_SS=$flow/6_final.spef \
        openroad_run flow/clock_report.tcl &&
        FLOW_OUT=$flow CLOCK_DB=$flow/6_final.odb CLOCK_CORNER=ff CLOCK_SPEF_FF=$flow/6_final.spef \
            openroad_run flow/clock_report.tcl
}
step design_metrics design_metrics
step clock_report clock_report

if [ ${#failed[@]} -gt 0 ]; then
    echo "$revision failed: ${failed[*]}"
    exit 1
fi
echo "$revision: all sign-off steps passed"
