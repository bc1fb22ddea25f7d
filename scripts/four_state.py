#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import grade_config  # noqa: E402
import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT
TOP = "peregrine_fpi"
CONTROL_OUTPUTS = {"dac_sync", "ctrl_ack", "ctrl_rdata"}
UNCHECKED_OUTPUTS = {"dac_data", "scan_out"}

# Icarus 13 returns wrong counts from $countones of an expression, so the
# RTL's Gray-step assertions fire on pointers that have not moved. Their
# messages are listed and not judged here.
KNOWN_FALSE_MESSAGES = ("Gray pointer changed in more than one bit",)

# Clock periods of the bench, by the clock port that each one drives
BENCH_PERIODS = {"CORE_PERIOD": "clk_core", "PCS_PERIOD": "clk_pcs", "CTRL_PERIOD": "clk_ctrl"}


class RunError(Exception):
    pass


def say(text):
    print(f"four_state: {text}", flush=True)


def rtl_sources(rtl):
    groups = [
        [rtl / "fpi_pkg.sv"],
        sorted((rtl / "cells").glob("*.sv")),
        sorted((rtl / "top").glob("*.sv")),
        sorted((rtl / "lane").glob("*.sv")),
    ]
    for group in groups:
        if not group:
            raise RunError("RTL sources missing")
    return [path for group in groups for path in group]


def top_outputs(path, module_name):
    """Output ports of the top, from the RTL or from a netlist."""
    text = Path(path).read_text()
    body = re.search(rf"\bmodule\s+{module_name}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise RunError(f"{path} holds no module {module_name}")
    header = body.group(1)
    ansi = re.findall(r"\boutput\s+(?:logic\s+|wire\s+)?(?:\[[^\]]+\]\s*)?(\w+)", header)
    return set(ansi)


def check_outputs(outputs):
    unknown = outputs - CONTROL_OUTPUTS - UNCHECKED_OUTPUTS
    missing = (CONTROL_OUTPUTS | UNCHECKED_OUTPUTS) - outputs
    if unknown:
        raise RunError(f"outputs {sorted(unknown)} are neither checked nor listed as datapath or scan")
    if missing:
        raise RunError(f"outputs {sorted(missing)} are expected but not in the design")


def grade_bench(bench, config, out):
    """Copy of the bench with the clock periods of a speed grade's design description."""
    grade = grade_config.Level(config)
    lines = bench.read_text().splitlines(keepends=True)
    periods = {}
    for name, port in BENCH_PERIODS.items():
        period_ns = grade.clock_ps(port) / 1000.0
        pattern = re.compile(rf"^(\s*localparam\s+realtime\s+{name}\s*=\s*)[0-9.]+ns;")
        found = [index for index, line in enumerate(lines) if pattern.match(line)]
        if len(found) != 1:
            raise RunError(f"{bench} sets {name} on {len(found)} lines, not one")
        lines[found[0]] = pattern.sub(rf"\g<1>{period_ns!r}ns;", lines[found[0]])
        periods[port] = period_ns

    # Note the source on the title line, so that the copy keeps the bench's line numbers
    design = os.path.relpath(grade.design, ROOT)
    lines[0] = f"// {lines[0].lstrip('/ ').rstrip()}, written by scripts/four_state.py with the clocks of {design}\n"
    path = out / bench.name
    path.write_text("".join(lines))
    say(f"bench {path}: " + ", ".join(f"{port} {period} ns" for port, period in periods.items()) + f" from {design}")
    return path, periods


def check_cycles(lines, periods):
    """Core and clk_ctrl cycles that the bench counted, against the grade's periods."""
    released = [match for line in lines if (match := re.match(r"\s*([0-9.]+) ns  resets released", line))]
    window = [match for line in lines if (match := re.match(
        r"FOUR STATE window ([0-9.]+) ns to ([0-9.]+) ns: (\d+) core and (\d+) clk_ctrl cycles checked", line))]
    if len(released) != 1 or len(window) != 1:
        return ["no reset release or window line to count the cycles from"]
    release = float(released[0].group(1))
    start, end = float(window[0].group(1)), float(window[0].group(2))
    counted = {"clk_core": int(window[0].group(3)), "clk_ctrl": int(window[0].group(4))}
    expected = {"clk_core": (end - release) / periods["clk_core"], "clk_ctrl": (end - start) / periods["clk_ctrl"]}
    failures = []
    for port, cycles in counted.items():
        say(f"{cycles} {port} cycles counted, {expected[port]:.1f} at {periods[port]} ns")
        if abs(cycles - expected[port]) > 1.0:
            failures.append(f"{cycles} {port} cycles counted, {expected[port]:.1f} expected at {periods[port]} ns")
    return failures


def run(command, log, timeout):
    say("run " + " ".join(str(part) for part in command))
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("view", choices=["rtl", "gates"], help="simulate the RTL or the final gate netlists")
    parser.add_argument("--top-netlist",
                        default=os.environ.get("FOUR_STATE_TOP_NETLIST",
                                               str(ROOT / "build/signoff/peregrine_fpi/layout/final.v")),
                        help="top netlist (.v or .odb) for gates")
    parser.add_argument("--lane-netlist",
                        default=os.environ.get("FOUR_STATE_LANE_NETLIST",
                                               str(ROOT / "build/signoff/fpi_lane/layout/final.v")),
                        help="lane netlist (.v or .odb) for gates")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="RTL tree for rtl, for example an ECO's patched copy")
    parser.add_argument("--bench", default=str(ROOT / "tb/four_state_tb.sv"), help="testbench")
    parser.add_argument("--config", default=None,
                        help="a speed grade's top sign-off configuration; the bench then runs at the clock "
                             "periods of its design description (signoff/peregrine_fpi_1228.toml)")
    parser.add_argument("--out", default=None, help="work folder, default build/four-state/VIEW")
    parser.add_argument("--timeout", type=int, default=900, help="limit for each tool run, in seconds")
    arguments = parser.parse_args()

    out = Path(arguments.out or ROOT / "build/four-state" / arguments.view).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        bench = Path(arguments.bench)
        if not bench.is_file():
            raise RunError(f"missing file {bench}")
        periods = None
        if arguments.config:
            bench, periods = grade_bench(bench, arguments.config, out)

        # Collect the sources of the chosen view
        if arguments.view == "rtl":
            rtl = Path(arguments.rtl)
            design = rtl_sources(rtl)
            check_outputs(top_outputs(rtl / "top/peregrine_fpi.sv", TOP))
            models = sorted(scan_shift.kit_files())
            models = [path for path in models if path.name.startswith("asap7sc7p5t_")]
        else:
            top = Path(arguments.top_netlist)
            lane = Path(arguments.lane_netlist)
            for path in (top, lane):
                if not path.is_file():
                    raise RunError(f"missing file {path}")
            if top.suffix == ".odb":
                top = scan_shift.netlist_from_odb(top, out, "top")
            if lane.suffix == ".odb":
                lane = scan_shift.netlist_from_odb(lane, out, "lane")
            design = [lane, top]
            modules = scan_shift.read_netlist(top)
            if TOP not in modules:
                raise RunError(f"{top} holds no module {TOP}")
            check_outputs({port for port, (kind, width) in modules[TOP].ports.items() if kind == "output"})
            cells = out / "asap7_cells.v"
            scan_shift.write_cell_library(cells)
            models = [cells]
        sources = models + scan_shift.SRAM_MODEL + design + [bench]
        for source in sources:
            if not Path(source).is_file():
                raise RunError(f"missing file {source}")
        say(f"{arguments.view}: {len(sources)} source files, checked outputs {', '.join(sorted(CONTROL_OUTPUTS))}")

        # Compile
        image = out / "four_state.vvp"
        status, seconds = run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image] + sources,
                              out / "compile.log", arguments.timeout)
        compile_lines = (out / "compile.log").read_text().splitlines()
        errors = [line for line in compile_lines
                  if re.search(r":\s*(syntax )?error\b|error\(s\)|I give up", line) and "warning:" not in line]
        if status != 0 or errors or not image.is_file():
            raise RunError(f"compile failed (exit {status}), see {out / 'compile.log'}: {errors[:3]}")
        say(f"compiled in {seconds:.0f} s")

        # Simulate
        log = out / "simulate.log"
        status, seconds = run(["vvp", "-n", image], log, arguments.timeout)
        say(f"simulated in {seconds:.0f} s")
        lines = log.read_text().splitlines()
        for line in lines:
            if line.startswith("FOUR STATE") or "ERROR" in line or "dac_data" in line:
                print("  " + line.strip(), flush=True)

        # Judge the run
        failures = []
        ended = [line for line in lines if line.startswith("FOUR STATE END")]
        if status != 0 or not ended:
            failures.append(f"simulation ended early (exit {status}), see {log}")
        if any(line.startswith("FOUR STATE FAIL") for line in lines):
            failures.append("the testbench reported a failure")
        if ended and not re.match(r"FOUR STATE END errors 0$", ended[-1]):
            failures.append(ended[-1])
        if ended and "FOUR STATE PASS" not in lines:
            failures.append("no FOUR STATE PASS line")
        if periods:
            failures += check_cycles(lines, periods)
        false_messages = 0
        for index, line in enumerate(lines):
            if line.startswith("ERROR:") or line.startswith("FATAL:"):
                if any(text in line for text in KNOWN_FALSE_MESSAGES):
                    false_messages += 1
                else:
                    failures.append(f"design message: {line.strip()}")
        if false_messages:
            say(f"{false_messages} Gray-step assertion messages not judged (Icarus 13 miscounts $countones)")
        if failures:
            for failure in failures:
                say("FAIL " + failure)
            raise RunError(f"{len(failures)} failures")
    except (RunError, scan_shift.ChainError, grade_config.GradeError) as error:
        say(f"FAIL {error}")
        print("FOUR STATE CHECK FAIL", flush=True)
        return 1
    print("FOUR STATE CHECK PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
