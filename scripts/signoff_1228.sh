#!/usr/bin/env bash
# Build and sign off speed grade 1228
#
# Steps that need each other's results run in order, and the others beside
# them in the background, as in make signoff. Each step's log is
# build/signoff-logs-1228/NAME.log and its verdict line NAME.result.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-logs-1228
mkdir -p "$out"
rm -f "$out"/*.result
jobs=${SIGNOFF_JOBS:-4}
# SIGNOFF_RECORD=1 writes the runs' figures into runs/signoff.csv, after a
# change that moves them by more than the record check allows
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
lane_config=signoff/fpi_lane_1228.toml
top_config=signoff/peregrine_fpi_1228.toml
lane_run=build/signoff/fpi_lane_1228
top_run=build/signoff/peregrine_fpi_1228

# Run a named step, its log and verdict under build/signoff-logs-1228
step() {
    local name=$1
    shift
    echo "signoff-1228: start $name ($(date -u +%H:%M:%S))"
    if "$@" >"$out/$name.log" 2>&1; then
        echo "pass $name: $(tail -n 1 "$out/$name.log")" >"$out/$name.result"
    else
        echo "FAIL $name: $(tail -n 1 "$out/$name.log")" >"$out/$name.result"
    fi
    echo "signoff-1228: $(cat "$out/$name.result") ($(date -u +%H:%M:%S))"
}

# Dates of the sources by content, so that a kept build folder is reused
python3 scripts/source_dates.py || exit 1

# Layout of the lane and its views at the grade's period
step lane_layout make lane-1228-final
step lane_views make lane-1228-views

# Beside the top's build: the lane's sign-off and scan run, and the
# four-state run of the patched RTL at the grade's clocks
(
    step lane_signoff signoff run "$lane_config" -j "$jobs" "${record[@]}"
    step scan_lane python3 scripts/scan_shift.py "$lane_run/layout/final.v" --out build/scan-sim/final-lane-1228
) &
lane_side=$!
step eco2_source make eco2-source
step four_state_rtl python3 scripts/four_state.py rtl --rtl build/eco2/src/rtl --config "$top_config" \
    --out build/four-state/rtl-1228 &
rtl_side=$!

# The top on the grade's lane views and the patched sources, then its
# timing ECO stage, whose layout the top's sign-off reads
step top_layout make top-1228-final
step top_eco make top-1228-eco-layout
wait "$lane_side" "$rtl_side"

# The top's sign-off once the lane's has ended, beside the floorplan and
# scan check of both levels
step floorplan_lane make check-floorplan-lane-1228 &
floorplan_lane_side=$!
step floorplan_top make check-floorplan-top-1228 &
floorplan_top_side=$!
step top_signoff signoff run "$top_config" -j "$jobs" "${record[@]}"
wait "$floorplan_lane_side" "$floorplan_top_side"

# Own checks on the sign-off layouts: scan and four-state runs beside flat
# timing with clock figures, then utilization
step scan_top python3 scripts/scan_shift.py "$top_run/layout/final.v" \
    --lane "$lane_run/layout/final.v" --out build/scan-sim/final-top-1228 &
scan_side=$!
step four_state_gates python3 scripts/four_state.py gates --config "$top_config" \
    --top-netlist "$top_run/layout/final.v" --lane-netlist "$lane_run/layout/final.v" \
    --out build/four-state/gates-1228 &
gates_side=$!
step flat_timing python3 scripts/clock_figures.py --run --config "$top_config" --lane-config "$lane_config" \
    --reports build/flat_timing_1228
step utilization env UTIL_LANE_ODB="$lane_run/layout/final.odb" UTIL_TOP_ODB="$top_run/layout/final.odb" \
    make utilization
wait "$scan_side" "$gates_side"

# Hand-off views of both levels, with the flat timing's clock figures
step handoff make handoff-1228

# Summary, in the order of the steps
failed=0
count=0
for name in lane_layout lane_views lane_signoff scan_lane eco2_source four_state_rtl top_layout top_eco \
        floorplan_lane floorplan_top top_signoff scan_top four_state_gates flat_timing utilization handoff; do
    count=$((count + 1))
    if [ ! -s "$out/$name.result" ]; then
        echo "FAIL $name: no verdict"
        failed=$((failed + 1))
        continue
    fi
    cat "$out/$name.result"
    grep -q '^pass ' "$out/$name.result" || failed=$((failed + 1))
done
echo "signoff-1228: $((count - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
