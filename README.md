# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![Top level after placement](runs/top-place-1.png)

The top after detailed placement (run top-place-1): eight lanes west to east, the SRAM
row in the top strip, the DAC register row in the south strip, the PCS input at the
east end.

## Status

The design is **not signed off**. Both levels are placed at full size with TAPS = 14,
the testbench passes, and CI runs the functional checks, the lane flow through
placement and the early checks. Clock trees, routing, GDS and the whole sign-off run
are the next stage. Figures below come from commit 3ecc028 (bench) and 7556c83
(layout), each named with its run in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | bench-1 |
| Buffer read to DAC pins | at most 22 core cycles | 17 | bench-1 |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,434 with the flow's synthesis) | lane-synthesis-1 |
| Starting utilization, lane | 58% | 57.9% | lane-place-1 |
| Starting utilization, top | 52% | 51.9% | top-place-1 |
| Channels between lanes | at most 12 um | 10 um | top-place-1 |
| Outline | about 3:1, long side south | 486.5 x 178.5 um (2.73:1) | top-place-1 |
| SLVT share | at most 35% | 0.3% lane, 0.4% top (placed) | lane-place-1, top-place-1 |
| Placed setup at SS, lane | within 5% of the period (−44 ps) | WNS −18.6 ps | lane-place-1 |
| Placed setup at SS, top | within 5% of the period (−44 ps) | WNS 0.0 ps | top-place-1 |
| Timing exceptions among core, half, quarter | none | none | ci-1 (sign-off early checks) |
| Skew within a clock at lane flops | 100 ps | not measured yet (no clock tree) | open |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | not measured yet | open |
| Core against divided clocks at crossing pairs | 100 ps | not measured yet | open |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | not measured yet | open |
| Coverage | 90% of lines and branches | 100%, 100% | bench-1 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, lane 30/30 and 19/20 | bench-1 |

Open:
- Scan chain stitching with lockup latches, clock trees, routing, GDS, and the lane's
  views from the routed lane (the top was placed on views from the lane's first clock
  tree trial), then the whole sign-off run at both levels and `make signoff`.
- The project's own scripts: flat timing, insertion and skew, utilization, scan shift
  and four-state simulation.
- The lane's reset inputs reach the north edge unregistered. They are its worst placed
  path (−18.6 ps) and miss by 72 ps after a first clock tree, so they must be
  registered at the pins (lane-place-1).
- OpenROAD's own estimate of the lane's static drop, with default activity, is 2.9%
  on VDD and 3.6% on VSS against the lane's 2.0% share, so the lane's grid needs more
  metal. Sign-off's ir check has not run yet.
- The floorplan and scan check cannot judge the chains until they are stitched, and
  says so on every run.

## Tools

The project needs the installed tools: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with pytest (`.ci/run` installs pytest if it is missing).

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's
tests, `signoff run --only lock,design,bench,mutants` at both levels, the lane flow
through global placement with its gates (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the
placed lane and on the top's netlist, and the floorplan and scan check, and ends with
a count of passed and failed steps.

| Target | What it does |
|---|---|
| `make bench`, `make bench-lane` | the testbench under the sign-off command |
| `make mutants`, `make mutants-lane` | mutant runs |
| `make cases` | test inputs in `tests/cases/` from the reference model |
| `make lane-place`, `make lane-views` | lane through placement, and its LEF and Liberty |
| `make top-place` | the top through placement on the lane's views |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan and scan plan check |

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
| `scripts/` | CI steps and the floorplan and scan check |
| `runs/` | table of runs and their records |
