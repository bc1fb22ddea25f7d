#!/usr/bin/env bash
# Build and sign off every level
#
# Steps that need each other's results run in order; the others run beside
# them in the background, so that the lane's sign-off and scan run, for
# example, use the cores while the top is built. Each step's log is
# build/signoff-logs/NAME.log and its verdict line NAME.result.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-logs
mkdir -p "$out"
rm -f "$out"/*.result
jobs=${SIGNOFF_JOBS:-4}

# Run a named step, its log and verdict under build/signoff-logs
step() {
    local name=$1
    shift
    echo "signoff: start $name ($(date -u +%H:%M:%S))"
    if "$@" >"$out/$name.log" 2>&1; then
        echo "pass $name: $(tail -n 1 "$out/$name.log")" >"$out/$name.result"
    else
        echo "FAIL $name: $(tail -n 1 "$out/$name.log")" >"$out/$name.result"
    fi
    echo "signoff: $(cat "$out/$name.result") ($(date -u +%H:%M:%S))"
}

# Dates of the sources by content, so that a kept build folder is reused
python3 scripts/source_dates.py || exit 1

# Layout of the lane and its views
step lane_layout make lane-final
step lane_views make lane-views

# Beside the top's build: the lane's sign-off and scan run, and the
# four-state runs of the released and the patched RTL
(
    step lane_signoff signoff run signoff/fpi_lane.toml -j "$jobs"
    step scan_lane python3 scripts/scan_shift.py build/signoff/fpi_lane/layout/final.v --out build/scan-sim/final-lane
) &
lane_side=$!
step eco2_source make eco2-source
step four_state_rtl python3 scripts/four_state.py rtl &
rtl_side=$!
step four_state_rtl_eco2 python3 scripts/four_state.py rtl --rtl build/eco2/src/rtl --out build/four-state/rtl-eco2 &
rtl_eco2_side=$!
step preset_probe env PRESET_PROBE_JOBS=2 scripts/preset_probe.sh &
probe_side=$!

# Release 1.4: the top laid out on the patched sources and the lane's views,
# then release 1.1's timing ECO stage and the lane trunk balance, whose
# layout the top's sign-off configuration names. The lane's ECO stage (make lane-eco) is not part of
# this build: the lane's sign-off configuration names the base layout, and
# the views come from the same one.
step top_layout make top-eco2-final
step top_eco make top-eco2-eco-layout
step top_balance make top-eco2-balance
wait "$lane_side" "$rtl_side" "$rtl_eco2_side" "$probe_side"

# The sign-off command on the top, once the lane's has ended
step top_signoff signoff run signoff/peregrine_fpi_eco2.toml -j "$jobs"

# Own checks on the hand-off: scan and four-state runs beside flat timing
# and clock figures, then utilization and the hand-off views, which compare
# themselves with flat timing
step scan_top python3 scripts/scan_shift.py build/signoff/peregrine_fpi_eco2/layout/final.v \
    --lane build/signoff/fpi_lane/layout/final.v --out build/scan-sim/final-top-eco2 &
scan_side=$!
step four_state_gates python3 scripts/four_state.py gates \
    --top-netlist build/signoff/peregrine_fpi_eco2/layout/final.v --out build/four-state/gates-eco2 &
gates_side=$!
step flat_timing env FLAT_TOP_RUN=peregrine_fpi_eco2 python3 scripts/clock_figures.py --run --reports build/flat_timing_eco2
step utilization env UTIL_TOP_ODB=build/signoff/peregrine_fpi_eco2/layout/final.odb make utilization
step handoff make handoff
wait "$scan_side" "$gates_side"

# Summary, in the order of the steps
failed=0
count=0
for name in lane_layout lane_views lane_signoff scan_lane eco2_source four_state_rtl four_state_rtl_eco2 \
        preset_probe top_layout top_eco top_balance top_signoff scan_top four_state_gates flat_timing utilization handoff; do
    count=$((count + 1))
    if [ ! -s "$out/$name.result" ]; then
        echo "FAIL $name: no verdict"
        failed=$((failed + 1))
        continue
    fi
    cat "$out/$name.result"
    grep -q '^pass ' "$out/$name.result" || failed=$((failed + 1))
done
echo "signoff: $((count - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
