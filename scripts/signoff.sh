#!/usr/bin/env bash
# Build and sign off every level
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-logs
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-4}
results=()
failed=0

# Run a named step, its log under build/signoff-logs
step() {
    local name=$1
    shift
    echo "signoff: start $name"
    if "$@" >"$out/$name.log" 2>&1; then
        results+=("pass $name: $(tail -n 1 "$out/$name.log")")
    else
        results+=("FAIL $name: $(tail -n 1 "$out/$name.log")")
        failed=$((failed + 1))
    fi
    echo "signoff: ${results[-1]}"
}

# Layout of the lane and its views, then the top on them, and the top's ECO
# stage, whose layout the top's sign-off configuration names. The lane's ECO
# stage (make lane-eco) is not part of this build: the lane's sign-off
# configuration names the base layout, and the views come from the same one.
step lane_layout make lane-final
step lane_views make lane-views
step top_layout make top-final
step top_eco make top-eco

# The sign-off command on each level, lane first
step lane_signoff signoff run signoff/fpi_lane.toml -j "$jobs"
step top_signoff signoff run signoff/peregrine_fpi.toml -j "$jobs"

# Own checks: flat timing and clock figures, utilization, scan and four-state runs
step flat_timing python3 scripts/clock_figures.py --run
step utilization make utilization
step scan_lane python3 scripts/scan_shift.py build/signoff/fpi_lane/layout/final.v --out build/scan-sim/final-lane
step scan_top python3 scripts/scan_shift.py build/signoff/peregrine_fpi/layout/final.v \
    --lane build/signoff/fpi_lane/layout/final.v --out build/scan-sim/final-top
step four_state_rtl python3 scripts/four_state.py rtl
step four_state_gates python3 scripts/four_state.py gates
step handoff make handoff

# Summary
printf '%s\n' "${results[@]}"
echo "signoff: $(( ${#results[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
