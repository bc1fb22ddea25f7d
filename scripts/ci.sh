#!/usr/bin/env bash
# CI steps with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
names=()
pids=()

# Start a named step in the background, its log under build/ci
start() {
    local name=$1
    shift
    echo "ci: start $name"
    ( "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.rc" ) &
    names+=("$name")
    pids+=($!)
}

# Run a named step in the foreground
run() {
    start "$@"
    wait "${pids[-1]}"
}

# The patched sources of release 1.4 (ECO 1 and ECO 2), which its steps and
# speed grade 1228's read
run eco2_source make eco2-source

# Functional checks and the flow side by side
start model_tests make model-test
start cases_regenerated bash -c "make cases CASES_OUT=$out/cases && diff -rq tests/cases $out/cases && echo 'cases: $out/cases equals tests/cases'"
start top_function signoff run signoff/peregrine_fpi.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/signoff_top"
start lane_function signoff run signoff/fpi_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/signoff_lane"
start eco2_function bash -c "make model-test-eco1 && signoff run signoff/peregrine_fpi_eco2.toml --only lock,design,bench -j 2 --out $out/signoff_eco2"
start preset_probe env PRESET_PROBE_JOBS=2 PRESET_PROBE_OUT=$out/preset_probe scripts/preset_probe.sh
start lane_place make ci-lane-place
lane_place=${pids[-1]}

# Speed grade 1228 beside the release: its lane through global placement
# with the gates, the early check of the placed lane, then the top's netlist
# on the grade's lane views and its early check. The top's synthesis runs
# make eco2-source again, which rewrites only changed files, so the benches
# that read build/eco2/src meanwhile see the same sources.
(
    run lane_place_1228 make ci-lane-1228-place
    if [ "$(cat "$out/lane_place_1228.rc")" = 0 ]; then
        start lane_early_1228 make signoff-early-lane-1228 SIGNOFF_JOBS=2 \
            EARLY_LANE_1228_OUT="$out/signoff_early_lane_1228"
        run top_synth_1228 make lane-1228-place lane-1228-views top-1228-synth
        if [ "$(cat "$out/top_synth_1228.rc")" = 0 ]; then
            run top_early_1228 make signoff-early-top-1228 EARLY_TOP_1228_OUT="$out/signoff_early_top_1228"
        fi
    fi
    wait
) &
wait "$lane_place"

# The grade's bench on the patched RTL, on the cores that the release's
# lane placement leaves
start top_function_1228 signoff run signoff/peregrine_fpi_1228.toml --only lock,design,bench -j 2 \
    --out "$out/signoff_top_1228"

# Checks on the placed lane, then release 1.4's top netlist on the lane's
# views
if [ "$(cat "$out/lane_place.rc")" = 0 ]; then
    start lane_early make signoff-early-lane
    start floorplan_check make check-floorplan-lane
    run top_synth make top-eco2-synth
    if [ "$(cat "$out/top_synth.rc")" = 0 ]; then
        run top_early make signoff-early-top-eco2
    fi
fi
wait

# Count the outcomes
passed=0
failed=0
for name in eco2_source lane_place lane_early floorplan_check top_synth top_early model_tests cases_regenerated top_function lane_function eco2_function \
        preset_probe top_function_1228 lane_place_1228 lane_early_1228 top_synth_1228 top_early_1228; do
    if [ ! -f "$out/$name.rc" ]; then
        failed=$((failed + 1))
        echo "ci: FAIL $name (not run, an earlier step failed)"
    elif [ "$(cat "$out/$name.rc")" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: pass $name: $(tail -n 1 "$out/$name.log")"
    else
        failed=$((failed + 1))
        echo "ci: FAIL $name, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
