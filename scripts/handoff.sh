#!/usr/bin/env bash
# Hand-off views of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

lane_results=${HANDOFF_LANE_RESULTS:-build/flow/fpi_lane/results/asap7/fpi_lane/base}
top_results=${HANDOFF_TOP_RESULTS:-build/flow/peregrine_fpi/results/asap7/peregrine_fpi/base}
lane_views=${HANDOFF_LANE_VIEWS:-build/flow/fpi_lane/views}
flat_reports=${HANDOFF_FLAT_REPORTS:-build/flat_timing}
out=${HANDOFF_OUT:-build/handoff}
threads=${HANDOFF_THREADS:-2}
grade=${HANDOFF_GRADE:-}
period=${HANDOFF_PERIOD_PS:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
openroad=${OPENROAD:-openroad}
python=${PYTHON_EXE:-python3}
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
modes="func shift"
corners="SS TT FF"

stop() {
    echo "handoff: FAIL $*"
    exit 1
}

# Check the inputs
for file in "$lane_results"/6_final.{odb,spef,v,gds} "$top_results"/6_final.{odb,spef,v,gds} \
        "$lane_views/fpi_lane.lef" "$sram_lib" constraints/fpi_lane.sdc constraints/peregrine_fpi.sdc; do
    [ -s "$file" ] || stop "$file is missing or empty"
done
echo "handoff: lane from $lane_results, its abstract from $lane_views"
echo "handoff: top from $top_results"
if [ -n "$grade$period" ]; then
    [ -n "$grade" ] && [ -n "$period" ] || stop "HANDOFF_GRADE and HANDOFF_PERIOD_PS go together"
    echo "handoff: speed grade $grade, core period $period ps"
fi

# Clear the previous views
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "${out:?}/fpi_lane" "${out:?}/peregrine_fpi" "${out:?}/check" "${out:?}/logs" "${out:?}/README"
mkdir -p "$out/fpi_lane" "$out/peregrine_fpi" "$out/check" "$out/logs"

# Copy the layouts, netlists, parasitics and the lane's abstract
cp "$lane_results/6_final.gds" "$out/fpi_lane/fpi_lane.gds"
cp "$lane_results/6_final.v" "$out/fpi_lane/fpi_lane.v"
cp "$lane_results/6_final.spef" "$out/fpi_lane/fpi_lane.spef"
cp "$lane_views/fpi_lane.lef" "$out/fpi_lane/fpi_lane.lef"
cp "$top_results/6_final.gds" "$out/peregrine_fpi/peregrine_fpi.gds"
cp "$top_results/6_final.v" "$out/peregrine_fpi/peregrine_fpi.v"
cp "$top_results/6_final.spef" "$out/peregrine_fpi/peregrine_fpi.spef"
echo "handoff: copied GDS, netlists, SPEF and the lane's LEF"

# Wrap a level's constraints for a speed grade
# Every session of the grade reads the wrapper in place of the constraints. It
# sets the grade's core period and stops the session unless the core family's
# clocks read as that period (5,000 ps in shift), so that no view of the grade
# can come from the release's period.
grade_constraints() {
    local level=$1 constraints=$2
    local wrapper=$out/check/${level}_constraints.sdc
    {
        echo "# $level constraints at the core period of speed grade $grade"
        echo
        echo "set ::env(CORE_PERIOD_PS) $period"
        echo "source $constraints"
        cat <<'EOF'

# Check the core family's periods
proc grade_periods {level core_period} {
  set mode $::env(SIGNOFF_MODE)
  set read {}
  foreach {name factor} {clk_core 1 clk_half 2 clk_quarter 4} {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] == 0} {
      continue
    }
    set expected [expr {$mode eq "func" ? $factor * $core_period : 5000.0}]
    set value [get_property $clock period]
    if {abs($value - $expected) > 0.001} {
      error "$name has a period of $value ps, not $expected ps"
    }
    lappend read "$name [format %.3f $value] ps"
  }
  if {[llength $read] == 0} {
    error "no clock of the core family"
  }
  puts "handoff_period: $level $mode [join $read {, }]"
}
EOF
        echo "grade_periods $level $period"
    } >"$wrapper"
    echo "$wrapper"
}

# Run one session of write_handoff_views.tcl, its log under logs/
session() {
    local level=$1 mode=$2 corner=$3 role=$4
    shift 4
    local log=$out/logs/${level}_${mode}_${corner}_$role.log
    local start=$SECONDS
    if ! env HANDOFF_LEVEL="$level" HANDOFF_MODE="$mode" HANDOFF_CORNER="$corner" HANDOFF_ROLE="$role" \
            HANDOFF_THREADS="$threads" "$@" \
            "$openroad" -threads "$threads" -no_init -no_splash -exit "$root/scripts/write_handoff_views.tcl" \
            >"$log" 2>&1; then
        tail -n 5 "$log"
        stop "$level $mode $corner $role session failed, see $log"
    fi
    grep -q "^handoff_views: PASS" "$log" || stop "$level $mode $corner $role session did not finish, see $log"
    if [ -n "$period" ]; then
        grep -q "^handoff_period: $level $mode " "$log" || stop "$level $mode $corner $role session read no grade period"
    fi
    echo "handoff: $level $mode $corner $role done in $((SECONDS - start)) s"
}

# Write the lane's models and constraints, one corner per session
lane_sdc=$root/constraints/fpi_lane.sdc
top_sdc=$root/constraints/peregrine_fpi.sdc
if [ -n "$period" ]; then
    lane_sdc=$(grade_constraints fpi_lane "$lane_sdc")
    top_sdc=$(grade_constraints peregrine_fpi "$top_sdc")
fi
lane_inputs=(HANDOFF_ODB="$lane_results/6_final.odb" HANDOFF_SPEF="$out/fpi_lane/fpi_lane.spef"
    HANDOFF_SDC="$lane_sdc")
for mode in $modes; do
    for corner in $corners; do
        name=fpi_lane_${mode}_$corner
        session fpi_lane "$mode" "$corner" model "${lane_inputs[@]}" \
            HANDOFF_LIB="$out/fpi_lane/$name.lib" HANDOFF_PORTS="$out/check/$name.ports" \
            HANDOFF_ARCS="$out/check/$name.arcs"
        session fpi_lane "$mode" "$corner" timing "${lane_inputs[@]}" \
            HANDOFF_SDC_OUT="$out/fpi_lane/$name.sdc" HANDOFF_SUMMARY="$out/check/$name.tsv" \
            HANDOFF_REPORT="$out/check/$name.rpt"
    done
done

# Write the top's models and constraints on the lane's models of the same mode and corner
top_inputs=(HANDOFF_ODB="$top_results/6_final.odb" HANDOFF_SPEF="$out/peregrine_fpi/peregrine_fpi.spef"
    HANDOFF_SDC="$top_sdc")
for mode in $modes; do
    for corner in $corners; do
        name=peregrine_fpi_${mode}_$corner
        macros="$out/fpi_lane/fpi_lane_${mode}_$corner.lib $sram_lib"
        abstract=
        [ "$mode $corner" = "func SS" ] && abstract=$out/peregrine_fpi/peregrine_fpi.lef
        session peregrine_fpi "$mode" "$corner" model "${top_inputs[@]}" HANDOFF_MACRO_LIBS="$macros" \
            HANDOFF_LIB="$out/peregrine_fpi/$name.lib" HANDOFF_PORTS="$out/check/$name.ports" \
            HANDOFF_ARCS="$out/check/$name.arcs" HANDOFF_LEF="$abstract"
        session peregrine_fpi "$mode" "$corner" timing "${top_inputs[@]}" HANDOFF_MACRO_LIBS="$macros" \
            HANDOFF_SDC_OUT="$out/peregrine_fpi/$name.sdc" HANDOFF_SUMMARY="$out/check/$name.tsv" \
            HANDOFF_REPORT="$out/check/$name.rpt"
    done
done

# Read every model back in OpenSTA: each timed port must have an arc there
for level in fpi_lane peregrine_fpi; do
    for mode in $modes; do
        for corner in $corners; do
            name=${level}_${mode}_$corner
            log=$out/logs/${name}_read.log
            if ! env MODEL_LIB="$out/$level/$name.lib" MODEL_PORTS="$out/check/$name.ports" MODEL_CELL="$level" \
                    "$openroad" -threads 1 -no_init -no_splash -exit "$root/scripts/read_models.tcl" >"$log" 2>&1; then
                tail -n 3 "$log"
                stop "$name does not read back with an arc on each timed port, see $log"
            fi
            grep "^read_models: PASS" "$log" || stop "$name read-back did not finish, see $log"
        done
    done
done

# Check the clock period that each constraint view gives
if [ -n "$period" ]; then
    for level in fpi_lane peregrine_fpi; do
        for mode in $modes; do
            expected=$period
            [ "$mode" = shift ] && expected=5000
            for corner in $corners; do
                name=${level}_${mode}_$corner
                written=$(sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' "$out/$level/$name.sdc")
                [ -n "$written" ] || stop "$name.sdc creates no clk_core"
                awk -v written="$written" -v expected="$expected" \
                    'BEGIN { difference = written - expected; exit (difference < -0.001 || difference > 0.001) }' ||
                    stop "$name.sdc gives clk_core $written ps, not $expected ps"
            done
        done
        echo "handoff: $level constraint views give clk_core $period ps in func and 5000 ps in shift"
    done
fi

# Describe the views
title="Peregrine-FPI hand-off views, written by scripts/handoff.sh (make handoff)"
if [ -n "$grade" ]; then
    title="Peregrine-FPI hand-off views of speed grade $grade, written by scripts/handoff.sh (make handoff-$grade)"
fi
cat >"$out/README" <<EOF
$title

Lane results:  $(cd "$lane_results" && pwd)
Lane abstract: $(cd "$lane_views" && pwd)/fpi_lane.lef
Top results:   $(cd "$top_results" && pwd)

Each level's folder holds:
  NAME.gds               layout from the flow's 6_final.gds
  NAME.lef               abstract: the lane's is the one the top was built on,
                         the top's is written from its routed database
  NAME.v                 gate netlist after routing (6_final.v)
  NAME.spef              parasitics from the final extraction (6_final.spef)
  NAME_MODE_CORNER.lib   timing model for modes func and shift at SS, TT and FF
  NAME_MODE_CORNER.sdc   constraints of the mode as sign-off reads them at that corner

The top's GDS holds the eight lanes from the lane's own GDS. Its twelve
fakeregfile_128x64 instances are empty cells, because the kit ships no layout
for that macro.

ASAP7 has one set of extraction rules, so the one SPEF of each level serves
every corner.

Each timing model was written in a session that loaded its one corner, from
the routed database and its SPEF, with the constraints of its mode read
without a driving cell on the inputs. write_timing_model writes arcs only
against clocks defined on ports; the arcs of ports timed on the top's
generated clocks (clk_half, clk_quarter) are measured in the same session
against clk_core, from which those clocks are divided, and added to the
model (scripts/generated_clock_arcs.tcl): setup and hold for an input, and
for an output the delay and transition tables that write_timing_model builds
from the port's arrival and its driver's kit tables. Such an arc stands for
every clk_core edge, so a parent that reads it is conservative in setup and
exact in hold. check/NAME.arcs lists every measured arc; view_check.py
compares the measurement with write_timing_model's own arcs on the ports
that have both, and every model is read back in OpenSTA with an arc on each
timed port (logs/NAME_read.log). The top's models were written on the
lane's models of the same mode and corner, and on the SRAM's only Liberty
view, which is typical (0.7 V, 25 C) at every corner. Figures through an
SRAM are estimates.

Sign-off reads constraints/fpi_lane.sdc and constraints/peregrine_fpi.sdc
with SIGNOFF_MODE set to func or shift. Those files take their port budgets
from the mean clock arrival at the registers, measured on the layout at each
corner, so the constraints are written out once per mode and corner, each
from a session that read them as sign-off does.

The check of the views against the layout is in check/ (scripts/view_check.py).
EOF
if [ -n "$grade" ]; then
    cat >>"$out/README" <<EOF

Speed grade $grade: every session read its level's constraints through
check/LEVEL_constraints.sdc, which sets CORE_PERIOD_PS to $period and stops
the session unless clk_core, clk_half and clk_quarter read $period ps and
two and four times that in func mode, and 5000 ps in shift. Sign-off reads
the same constraints with CORE_PERIOD_PS at $period.
EOF
fi

# Check the views against the layout
echo "handoff: views in $out, checking them"
"$python" scripts/view_check.py --handoff "$out" --flat "$flat_reports"
