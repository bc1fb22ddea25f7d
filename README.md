# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![The routed top: lane row, SRAM row, DAC register row and clock nets](runs/top-eco-2.png)

The routed top of run top-eco-2, the signed-off layout (`make layout-picture`): the
eight lanes west to east, the twelve SRAMs in the top strip above lanes 4 to 7, the DAC
register row along the south edge, and each clock net drawn from its driver to its
loads, so that the three trunks from the clock unit at the centre of the south edge,
the north register groups and the SRAM clock repeaters show. The supply grid is left
out.

## Status

Figures come from commit 60fc066 and the runs named below; each run's record in
`runs/` gives its own commits.

- **`fpi_lane` is signed off.** Run lane-route-5 gives `SIGNOFF PASS fpi_lane`, 27
  checks passed: setup +4.7 ps at SS, hold +5.3 ps at FF, clock-pin slew 29.2 ps, IR
  drop 0.25%. Its scan shift simulation passes. A clean build of the lane at 51af829
  (release-check-1) also gives `SIGNOFF PASS fpi_lane`.
- **`peregrine_fpi` is signed off on the layout of top-eco-2** (top-route-5 with its ECO
  stage at 14 ps, on lane-route-5's views): `SIGNOFF PASS peregrine_fpi`, 29 checks
  passed (top-signoff-7): setup +46.9 ps at SS, hold +11.5 ps, clock-pin slew 26.9 ps,
  routing and the deck clean, IR drop 0.47%, 121.1 mW.
- **Flat timing** of the routed hierarchy (flat-6) passes both modes at SS and FF
  (setup +46.9 ps, hold +5.3 ps), and every clock figure at lane flops and crossing
  pairs is within its limit.
- **Not yet done:** `make signoff` from a clean checkout through both levels at one
  commit. At 51af829 it signed off the lane and stopped in the top's placement (fixed
  in aaf9f92, release-check-1); the same checkout, moved to aaf9f92 with the top's
  build emptied, built the top to GDS and through sign-off, failing only on that
  checkout's stale pending row and recorded figures (release-check-2). A clean build gives a lane slightly different from lane-route-5, so its top is
  not top-eco-2's layout. Release 1.0 waits for that run.
- Open in `signoff/pending`: the top's func-mode timing models lack arcs on 10
  `scan_out` outputs (a 'tool:' item of OpenSTA's model writer). Since handoff-3 the
  model step adds the measured arcs of the 35 inputs timed on the divided clocks.

**RTL freeze** is declared at commit 8b1ac22. One change was made since, to
assertion-only code: the buffer's Gray-step assertions read a flop without reset and
fired at 4 ns in every random-initialization gate run of sign-off (lane-route-2); they
now also wait for the link in the present cycle. Synthesis removes that code.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | bench-1, lane-route-5 and top-eco-2 (sign-off) |
| Buffer read to DAC pins | at most 22 core cycles | 17 | bench-1, top-eco-2 (sign-off) |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,475 with the flow's synthesis) | lane-synthesis-1 |
| Outline, lane | at most 4,925 um² (RTL freeze) | 4,899 um², 46.17 x 106.11 um | lane-route-5 |
| Outline, top | at most 87,400 um², about 3:1, long side south | 86,964 um², 486.54 x 178.74 um (2.72:1) | top-route-5 |
| Starting utilization, lane and top | 58% and 52% | 57.9% and 51.9% | lane-route-5, top-route-3 (floorplan) |
| Channels between lanes | at most 12 um | 10 um | top-place-1 |
| SLVT share | at most 35% | 0.3% lane, 0.0% top (placed) | lane-route-5, top-route-3 |
| Setup at SS | 0 | lane +4.7 ps; top +46.9 ps (sign-off and flat) | lane-route-5, top-eco-2, flat-6 |
| Hold | 0 | lane +5.3 ps (FF); top +11.5 ps (sign-off); flat +5.3 ps (FF, both modes) | lane-route-5, top-eco-2, flat-6 |
| Router violations | 0 | 0 lane, 0 top | lane-route-5, top-eco-2 |
| Timing exceptions among core, half, quarter | none | none | lane-route-5, top-eco-2 (sign-off exceptions check) |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 535.6, half 547.2, quarter 586.2 ps (with its SRAM read clocks); shift SS: core 539.2 ps | flat-5, flat-6 |
| Skew within a clock at lane flops | 100 ps | func SS: core 64.3, half 36.5 ps; quarter 32.5 ps at its flops, 80.3 ps (SS) and 77.4 ps (FF) with the SRAM read clocks; shift SS: core 69.2 ps | flat-5, flat-6 |
| Core against divided clocks at crossing pairs | 100 ps | core/half 40.4 ps (SS), 26.3 ps (FF); core/quarter −62.3 ps (SS), −48.4 ps (FF); half/quarter −48.9 ps (SS), −42.7 ps (FF) | flat-5, flat-6 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.25% (7.00 mW); top 0.47% (121.1 mW, each SRAM at its Liberty's 1.94 mW plus the limits' 3 mW) | lane-route-5, top-eco-2 |
| Coverage | 90% of lines and branches | 100% lines and branches | lane-route-5, top-eco-2 (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, lane 30/30 and 19/20 | bench-1 |

## Tools

The project needs the installed tools: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with pytest (`.ci/run` installs pytest if it is missing).

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's
tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow
through global placement with its gates (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the
placed lane and on the top's netlist, and the floorplan and scan check, and ends with
a count of passed and failed steps.

| Target | What it does |
|---|---|
| `make bench`, `make bench-lane` | the testbench under the sign-off command |
| `make mutants`, `make mutants-lane` | mutant runs |
| `make cases` | test inputs in `tests/cases/` from the reference model |
| `make lane-place`, `make lane-cts`, `make lane-final` | the lane through placement, the clock tree, or to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage on the routed level, as the `eco` variant of its flow; the top's runs in shift mode, and `make signoff` runs it |
| `make lane-views` | the lane's LEF, and its Liberty for each corner in a session of its own |
| `make top-place`, `make top-cts`, `make top-final` | the top on the lane's views |
| `make signoff` | every level to GDS, the sign-off command at each level, and the own checks below |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make utilization` | utilization, channels and SLVT share of both final layouts |
| `make layout-picture` | the picture above, from the top's final database |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan and scan plan check |

The own checks that `make signoff` runs after the sign-off command are
`scripts/clock_figures.py --run` (flat timing of the hierarchy in both modes at SS and
FF, with insertion delay and skew at lane flops and at crossing pairs),
`scripts/utilization.tcl`, `scripts/scan_shift.py` at both levels and
`scripts/four_state.py` on the RTL and on the final netlists. `doc/verification.rst`
describes each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `cells/` (wrappers around kit cells and synchronizers) |
| `sim/` | behavioural model of the SRAM macro and its read probe |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level, modes func and shift |
| `flow/` | ORFS settings and the project's Tcl and Python hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | CI steps, `make signoff`, the floorplan and scan check, and the own timing, scan and four-state checks |
| `runs/` | table of runs and their records |
