#!/usr/bin/env python3
"""Unchanged endpoints of an ECO against its start database."""

import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "eco1_compare.tcl"
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
LIB_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
VTS = ("LVT", "RVT", "SLVT")


def fail(message):
    print(f"eco1_compare: FAIL {message}", flush=True)
    sys.exit(1)


def libraries(args, corner, tag):
    libs = []
    for group, date in LIB_GROUPS.items():
        for vt in VTS:
            found = sorted(Path(args.lib_dir).glob(f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{date}.lib*"))
            if len(found) != 1:
                fail(f"{len(found)} libraries for {group} {vt} at {tag} in {args.lib_dir}")
            libs.append(str(found[0]))
    libs.append(args.sram_lib)
    libs.append(str(Path(args.lane_views) / f"fpi_lane_{corner}.lib"))
    for lib in libs:
        if not Path(lib).is_file():
            fail(f"no library {lib}")
    return libs


def time_one(args, work, which, odb, spef, mode, corner, tag):
    out = work / f"{which}_{mode}_{corner}.txt"
    log = work / f"{which}_{mode}_{corner}.log"
    env = dict(os.environ)
    env.update({
        "COMPARE_ODB": odb,
        "COMPARE_SPEF": spef or "",
        "COMPARE_CORNER": corner,
        "COMPARE_LIBS": " ".join(libraries(args, corner, tag)),
        "COMPARE_SDC": args.sdc,
        "COMPARE_NETS": args.nets,
        "COMPARE_EXCLUDE": str(work / "exclude.txt"),
        "COMPARE_OUT": str(out),
        "SIGNOFF_MODE": mode,
    })
    if out.exists():
        out.unlink()
    with open(log, "w") as handle:
        status = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not out.is_file():
        fail(f"timing of {which} in {mode} at {corner} failed (see {log})")
    print(f"eco1_compare: timed {which} in {mode} at {corner}", flush=True)
    return read_slacks(out)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            try:
                setup, hold = float(fields[1]), float(fields[2])
            except ValueError:
                fail(f"unparsed slack in {path}: {line.strip()}")
            slacks[fields[0]] = (setup, hold)
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--start", required=True, help="start database")
    parser.add_argument("--eco", required=True, help="ECO database")
    parser.add_argument("--start-spef", default="")
    parser.add_argument("--eco-spef", default="")
    parser.add_argument("--nets", required=True, help="shared nets, one a line")
    parser.add_argument("--changed", required=True, help="changed endpoints, one a line")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--below", type=float, default=100.0, help="start slack that the stop rule watches (ps)")
    parser.add_argument("--loss", type=float, default=10.0, help="loss that stops the stage (ps)")
    parser.add_argument("--stop", action="store_true", help="fail when the stop rule is met")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.start, args.eco, args.nets, args.changed, args.sdc, args.sram_lib):
        if not Path(path).is_file():
            fail(f"no file {path}")
    for path in (args.start_spef, args.eco_spef):
        if path and not Path(path).is_file():
            fail(f"no SPEF {path}")
    if bool(args.start_spef) != bool(args.eco_spef):
        fail("give both SPEF files or neither")

    # Name the changed endpoints as the timer does
    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        fail(f"no changed endpoint in {args.changed}")
    with open(work / "exclude.txt", "w") as handle:
        for name in changed:
            handle.write(name + "\n")
            handle.write(name.replace("\\", "") + "\n")

    # Time both databases in every mode and corner
    jobs = []
    for mode in MODES:
        for corner, tag in CORNERS:
            jobs.append(("start", args.start, args.start_spef, mode, corner, tag))
            jobs.append(("eco", args.eco, args.eco_spef, mode, corner, tag))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {job[:1] + job[3:5]: pool.submit(time_one, args, work, *job) for job in jobs}
        results = {key: future.result() for key, future in futures.items()}

    # Compare endpoint by endpoint
    lines = [f"ECO 1 against the start, {args.label}: unchanged endpoints behind {sum(1 for _ in open(args.nets))} shared nets",
             "",
             f"{'mode':6} {'corner':6} {'check':5} {'endpoints':>9} {'start WNS':>10} {'ECO WNS':>10} "
             f"{'worst change':>12}  endpoint of the worst change"]
    broken = []
    for mode in MODES:
        for corner, _ in CORNERS:
            start = results[("start", mode, corner)]
            eco = results[("eco", mode, corner)]
            if set(start) != set(eco):
                only_start = sorted(set(start) - set(eco))[:3]
                only_eco = sorted(set(eco) - set(start))[:3]
                fail(f"{mode} {corner}: endpoint sets differ (start only {only_start}, ECO only {only_eco})")
            for index, check in enumerate(("setup", "hold")):
                timed = [name for name in start
                         if math.isfinite(start[name][index]) and abs(start[name][index]) < 1e20]
                eco_timed = [name for name in eco
                             if math.isfinite(eco[name][index]) and abs(eco[name][index]) < 1e20]
                if set(timed) != set(eco_timed):
                    fail(f"{mode} {corner} {check}: timed endpoints differ between the databases")
                if not timed:
                    lines.append(f"{mode:6} {corner:6} {check:5} {0:9d} {'-':>10} {'-':>10} {'-':>12}")
                    continue
                start_wns = min(start[name][index] for name in timed)
                eco_wns = min(eco[name][index] for name in timed)
                worst = min(timed, key=lambda name: eco[name][index] - start[name][index])
                change = eco[worst][index] - start[worst][index]
                lines.append(f"{mode:6} {corner:6} {check:5} {len(timed):9d} {start_wns:10.1f} {eco_wns:10.1f} "
                             f"{change:+12.1f}  {worst}")
                for name in timed:
                    loss = start[name][index] - eco[name][index]
                    if start[name][index] < args.below and loss > args.loss:
                        broken.append(f"{mode} {corner} {check} {name}: {start[name][index]:.1f} -> "
                                      f"{eco[name][index]:.1f} ps")
    lines.append("")
    lines.append(f"Endpoints below {args.below:.0f} ps at the start that lose more than {args.loss:.0f} ps: "
                 f"{len(broken)}")
    lines.extend("  " + entry for entry in broken)
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="", flush=True)
    if broken and args.stop:
        fail(f"{len(broken)} unchanged endpoints lose more than {args.loss:.0f} ps")
    print(f"eco1_compare: {args.label} done", flush=True)


if __name__ == "__main__":
    main()
