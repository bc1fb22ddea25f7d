#!/usr/bin/env python3
"""Clock insertion and skew from the flat timing."""

import argparse
import csv
import json
import os
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import grade_config  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SKEW_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = {"clk_core": 595.0, "clk_half": 714.0, "clk_quarter": 714.0}
FAMILY = {"func": ("clk_core", "clk_half", "clk_quarter"), "shift": ("clk_core",)}
PAIRS = (("clk_core", "clk_half"), ("clk_core", "clk_quarter"), ("clk_half", "clk_quarter"))
SESSION_TIMEOUT_S = 1800
SRAM_CELL = "fakeregfile_128x64"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(name not in reader.fieldnames for name in columns):
            fail(f"{path} lacks the columns {', '.join(columns)}")
            return None
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if any(row.get(name) in (None, "") for name in columns):
            fail(f"{path} line {number} is incomplete")
            return None
    return rows


def read_grade(config, lane_config, modes):
    """Runs and clock periods of a speed grade, from the sign-off configurations of both levels."""
    if config is None or lane_config is None:
        raise grade_config.GradeError("a speed grade needs both --config and --lane-config")
    top = grade_config.Level(config)
    lane = grade_config.Level(lane_config)
    grade = {"config": str(config), "lane_config": str(lane_config), "top_run": top.name, "lane_run": lane.name,
             "core_period_ps": {}, "clock_periods_ps": {}}
    for mode in modes:
        period = top.core_period_ps(mode)
        if abs(lane.core_period_ps(mode) - period) > grade_config.PERIOD_TOLERANCE_PS:
            raise grade_config.GradeError(f"mode {mode}: {lane_config} passes CORE_PERIOD_PS = {lane.modes[mode]}, "
                                          f"{config} passes {top.modes[mode]}")
        grade["core_period_ps"][mode] = top.modes[mode]

    # Functional clocks that the constraints must define
    # The quarter clock is in neither design description: it is the core
    # clock divided by four, as the half clock is by two.
    core = top.core_period_ps("func")
    grade["clock_periods_ps"] = {
        "clk_core": core,
        "clk_half": lane.clock_ps("clk_half"),
        "clk_quarter": 4.0 * core,
        "clk_pcs": top.clock_ps("clk_pcs"),
        "clk_ctrl": top.clock_ps("clk_ctrl"),
    }
    clocks = ", ".join(f"{clock} {period:.3f}" for clock, period in grade["clock_periods_ps"].items())
    print(f"clock_figures: runs {top.name} and {lane.name}, CORE_PERIOD_PS "
          + ", ".join(f"{mode} {value}" for mode, value in grade["core_period_ps"].items())
          + f"; mode func clocks {clocks} ps", flush=True)
    return grade


def check_periods(mode, corner, periods, grade):
    """Clock periods that a grade's session timed, against the grade's."""
    figures = {row["clock"]: float(row["period_ps"]) for row in periods}
    if not figures:
        fail(f"{mode} {corner}: clock_periods.tsv lists no clock")
        return figures
    print(f"{mode:5} {corner}  clock periods " + ", ".join(f"{clock} {period:.3f}" for clock, period in figures.items())
          + " ps", flush=True)
    if mode != "func":
        return figures
    for clock, period in grade["clock_periods_ps"].items():
        if clock not in figures:
            fail(f"{mode} {corner}: the constraints define no {clock}")
        elif abs(figures[clock] - period) > grade_config.PERIOD_TOLERANCE_PS:
            fail(f"{mode} {corner}: {clock} was timed at {figures[clock]:.3f} ps, the grade gives {period:.3f} ps")
    return figures


def run_sessions(reports, modes, corners, grade=None):
    """Run flat_timing.tcl once for each mode and corner, one after another."""
    for mode in modes:
        for corner in corners:
            out = reports / f"{mode}_{corner}"
            out.mkdir(parents=True, exist_ok=True)
            for stale in out.glob("*"):
                stale.unlink()
            environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out))
            environment.setdefault("FLAT_THREADS", "4")
            if grade:
                environment.update(FLAT_TOP_RUN=grade["top_run"], FLAT_LANE_RUN=grade["lane_run"],
                                   FLAT_CORE_PERIOD_PS=grade["core_period_ps"][mode])
            print(f"clock_figures: running flat timing, {mode} {corner}, log {out}/flat_timing.log", flush=True)
            command = ["sta", "-no_init", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
            with (out / "flat_timing.log").open("w") as log:
                try:
                    result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log,
                                            stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
                except subprocess.TimeoutExpired:
                    fail(f"flat timing {mode} {corner} did not end within {SESSION_TIMEOUT_S} s")
                    continue
                except FileNotFoundError:
                    fail("sta is not on PATH")
                    return
            if result.returncode != 0:
                fail(f"flat timing {mode} {corner} exited with {result.returncode}, see {out}/flat_timing.log")


def spread(rows):
    late = [float(row["late_ps"]) for row in rows]
    lowest = min(rows, key=lambda row: float(row["late_ps"]))
    highest = max(rows, key=lambda row: float(row["late_ps"]))
    return {
        "pins": len(rows),
        "insertion_ps": round(max(late), 1),
        "skew_ps": round(max(late) - min(late), 1),
        "earliest_pin": lowest["pin"],
        "latest_pin": highest["pin"],
    }


def clock_figures(mode, corner, arrivals):
    """Insertion and skew of each clock, at lane flops (clk_quarter at the top)."""
    figures = {}
    for clock in FAMILY[mode]:
        if clock == "clk_quarter":
            # The lanes have no quarter flops. The quarter cap also binds at the
            # SRAM read clocks, so they are judged as a set of their own.
            groups = {
                "top flops": lambda row: row["level"] == "top" and row["cell"] != SRAM_CELL,
                "top flops and SRAM read clocks": lambda row: row["level"] == "top",
            }
        else:
            groups = {"lane flops": lambda row: row["level"] != "top" and row["cell"] != SRAM_CELL}
        for where, chosen in groups.items():
            rows = [row for row in arrivals if row["clock"] == clock and chosen(row)]
            if not rows:
                fail(f"{mode} {corner}: no {clock} register found among {where}")
                continue
            figure = spread(rows)
            figure["where"] = where
            figures[f"{clock} at {where}"] = figure
            limit = INSERTION_LIMIT_PS[clock]
            print(f"{mode:5} {corner}  {clock:11} at {where:30} {figure['pins']:6d} pins  "
                  f"insertion {figure['insertion_ps']:7.1f} ps (limit {limit:.0f})  "
                  f"skew {figure['skew_ps']:6.1f} ps (limit {SKEW_LIMIT_PS:.0f})", flush=True)
            if figure["insertion_ps"] > limit:
                fail(f"{mode} {corner}: {clock} insertion {figure['insertion_ps']} ps at {where} is over {limit:.0f} ps "
                     f"({figure['latest_pin']})")
            if figure["skew_ps"] > SKEW_LIMIT_PS:
                fail(f"{mode} {corner}: {clock} skew {figure['skew_ps']} ps at {where} is over {SKEW_LIMIT_PS:.0f} ps "
                     f"({figure['earliest_pin']} to {figure['latest_pin']})")
    return figures


def crossing_figures(mode, corner, crossings):
    """Worst launch-minus-capture clock arrival over every crossing register pair."""
    figures = {}
    if mode != "func":
        print(f"{mode:5} {corner}  no divided clocks in this mode, so no crossing pairs", flush=True)
        return figures
    for first, second in PAIRS:
        rows = [row for row in crossings if {row["launch_clock"], row["capture_clock"]} == {first, second}]
        if not rows:
            fail(f"{mode} {corner}: no register pair crosses between {first} and {second}")
            continue
        worst = max(rows, key=lambda row: abs(float(row["launch_late_ps"]) - float(row["capture_late_ps"])))
        skew = float(worst["launch_late_ps"]) - float(worst["capture_late_ps"])
        name = f"{first}/{second}"
        figures[name] = {
            "pairs": len(rows),
            "worst_skew_ps": round(skew, 1),
            "launch_clock": worst["launch_clock"],
            "launch_pin": worst["launch_pin"],
            "capture_clock": worst["capture_clock"],
            "capture_pin": worst["capture_pin"],
        }
        print(f"{mode:5} {corner}  {name:23} {len(rows):7d} pairs  worst skew {skew:7.1f} ps "
              f"(limit {SKEW_LIMIT_PS:.0f}), {worst['launch_pin']} to {worst['capture_pin']}", flush=True)
        if abs(skew) > SKEW_LIMIT_PS:
            fail(f"{mode} {corner}: {name} crossing skew {skew:.1f} ps is over {SKEW_LIMIT_PS:.0f} ps")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, default=ROOT / "build" / "flat_timing",
                        help="folder with one MODE_CORNER folder of flat_timing.tcl reports each")
    parser.add_argument("--out", type=Path, help="figures file (default REPORTS/clock_figures.json)")
    parser.add_argument("--run", action="store_true", help="run flat_timing.tcl for every mode and corner first")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--config", type=Path,
                        help="a speed grade's top sign-off configuration, whose run is timed at the core period "
                             "that its modes pass (signoff/peregrine_fpi_1228.toml)")
    parser.add_argument("--lane-config", type=Path,
                        help="the same grade's lane sign-off configuration (signoff/fpi_lane_1228.toml)")
    arguments = parser.parse_args()
    reports = arguments.reports.resolve()
    out = arguments.out or reports / "clock_figures.json"

    # Read the speed grade's configurations
    grade = None
    if arguments.config or arguments.lane_config:
        try:
            grade = read_grade(arguments.config, arguments.lane_config, arguments.modes)
        except grade_config.GradeError as error:
            fail(str(error))
            print("clock_figures: FAIL (the speed grade's configuration)")
            return 1

    if arguments.run:
        run_sessions(reports, arguments.modes, arguments.corners, grade)

    # Read each session's reports
    summary_columns = ("mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                       "boundary_setup_ps", "boundary_hold_ps", "half_port_setup_ps", "half_port_hold_ps")
    arrival_columns = ("clock", "level", "cell", "pin", "late_ps", "early_ps")
    crossing_columns = ("launch_clock", "capture_clock", "launch_pin", "capture_pin",
                        "launch_late_ps", "capture_late_ps")
    result = {"limits": {"skew_ps": SKEW_LIMIT_PS, "insertion_ps": INSERTION_LIMIT_PS}, "sessions": {}}
    if grade:
        result["grade"] = grade
    for mode in arguments.modes:
        for corner in arguments.corners:
            folder = reports / f"{mode}_{corner}"
            print(f"clock_figures: reading {folder}", flush=True)
            summary = read_table(folder / "summary.tsv", summary_columns)
            arrivals = read_table(folder / "clock_arrivals.tsv", arrival_columns)
            crossings = read_table(folder / "crossings.tsv", crossing_columns)
            periods = read_table(folder / "clock_periods.tsv", ("clock", "period_ps")) if grade else []
            if summary is None or arrivals is None or crossings is None or periods is None:
                continue
            if len(summary) != 1 or summary[0]["mode"] != mode or summary[0]["corner"] != corner:
                fail(f"{folder}/summary.tsv is not one line for {mode} {corner}")
                continue
            if grade:
                timed_periods = check_periods(mode, corner, periods, grade)
            slack = {name: float(summary[0][name]) for name in summary_columns[2:]}
            print(f"{mode:5} {corner}  setup WNS {slack['setup_wns_ps']:8.1f} ps TNS {slack['setup_tns_ps']:11.1f} ps  "
                  f"hold WNS {slack['hold_wns_ps']:8.1f} ps TNS {slack['hold_tns_ps']:11.1f} ps  "
                  f"lane half ports setup {slack['half_port_setup_ps']:.1f} hold {slack['half_port_hold_ps']:.1f} ps", flush=True)
            result["sessions"][f"{mode}_{corner}"] = {
                "slack": slack,
                "clocks": clock_figures(mode, corner, arrivals),
                "crossings": crossing_figures(mode, corner, crossings),
            }
            if grade:
                result["sessions"][f"{mode}_{corner}"]["clock_periods_ps"] = timed_periods

    # Write the figures
    out.parent.mkdir(parents=True, exist_ok=True)
    result["failures"] = failures
    out.write_text(json.dumps(result, indent=2) + "\n")
    print(f"clock_figures: figures in {out}")
    if failures:
        print(f"clock_figures: FAIL ({len(failures)} failures)")
        return 1
    print("clock_figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
