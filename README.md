# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![The routed top: lane row, SRAM row, DAC register row and clock nets](runs/release-1.0.png)

The routed top of release 1.0 (run release-1.0, `make layout-picture`): the eight lanes
west to east, the twelve SRAMs in the top strip above lanes 4 to 7, the DAC register
row along the south edge, and each clock net drawn from its driver to its loads, so
that the three trunks from the clock unit at the centre of the south edge, the north
register groups and the SRAM clock repeaters show. The supply grid is left out.

## Status

**Release 1.1 is commit 93a3dfb, tag `v1.1`.** It holds release 1.0's RTL, constraints
and flow (commit 0e4bce1, tag `v1.0`) and the complete hand-off model step. Figures
come from run release-1.1: `make signoff` from a clean checkout of 93a3dfb (3 hours 35
minutes, all 13 steps pass), and `signoff run --release` at each level on its layouts.
Its layouts are release-1.0's, byte for byte apart from the GDS time stamps, and every
figure equals run release-1.0's, which the table below names. The commits after
93a3dfb add records and comments.

- **`fpi_lane` is signed off:** `SIGNOFF PASS fpi_lane`, 28 checks passed: setup +3.2
  ps at SS, hold +7.0 ps at FF, clock-pin slew 29.6 ps, IR drop 0.20%, 6.95 mW. Its scan
  shift simulation passes.
- **`peregrine_fpi` is signed off:** `SIGNOFF PASS peregrine_fpi`, 30 checks passed:
  setup +35.0 ps at SS, hold +10.8 ps (shift, FF), clock-pin slew 28.8 ps, routing and
  the deck clean, IR drop 0.64%, 120.8 mW. Its scan shift simulation passes.
- **Release runs:** `signoff run --release` gives `SIGNOFF PASS fpi_lane` (28 checks)
  and `SIGNOFF PASS peregrine_fpi` (30 checks) on the same layouts.
- **Own checks** on those layouts: scan shift at both levels, the four-state runs on the
  RTL and on the final netlists, and utilization pass.
- **Flat timing** of the routed hierarchy passes both modes at SS and FF (setup +37.0
  ps, hold +5.1 ps at FF), and every clock figure at lane flops and crossing pairs is
  within its limit.
- **Hand-off views:** `make handoff` passes. Every timing model carries an arc on each
  timed port, read back in OpenSTA. The arcs of the 45 ports that the top's func mode
  times on the divided clocks, which OpenSTA's `write_timing_model` leaves out, are
  added by the writer's own rule (equal to its own arcs within 0.001 ps where both
  exist; handoff-5). At release 1.0 the hand-off check failed on those ports alone.
- **Open:** nothing; `signoff/pending` is empty.

**RTL freeze** is declared at commit 8b1ac22. One change was made since, to
assertion-only code: the buffer's Gray-step assertions read a flop without reset and
fired at 4 ns in every random-initialization gate run of sign-off (lane-route-2); they
now also wait for the link in the present cycle. Synthesis removes that code.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | bench-1, release-1.0 (sign-off, both levels) |
| Buffer read to DAC pins | at most 22 core cycles | 17 | bench-1, release-1.0 (sign-off) |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,475 with the flow's synthesis) | lane-synthesis-1 |
| Outline, lane | at most 4,925 um² (RTL freeze) | 4,899 um², 46.17 x 106.11 um | release-1.0 |
| Outline, top | at most 87,400 um², about 3:1, long side south | 86,964 um², 486.54 x 178.74 um (2.72:1) | release-1.0 |
| Starting utilization, lane and top | 58% and 52% | 57.9% and 51.9% at the floorplan; 58.2% and 52.8% final | lane-route-5, top-route-3; release-1.0 |
| Channels between lanes | at most 12 um | 9.99 to 10.04 um | release-1.0 |
| SLVT share | at most 35% | 0.4% | release-1.0 |
| Setup at SS | 0 | lane +3.2 ps; top +35.0 ps (sign-off), +37.0 ps (flat) | release-1.0 |
| Hold | 0 | lane +7.0 ps; top +10.8 ps (sign-off); flat +5.1 ps (func FF), +7.7 ps (shift FF) | release-1.0 |
| Router violations | 0 | 0 lane, 0 top | release-1.0 |
| Timing exceptions among core, half, quarter | none | none | release-1.0 (sign-off exceptions check) |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 539.3, half 571.1, quarter 606.8 ps (with its SRAM read clocks); shift SS: core 561.4 ps | release-1.0 |
| Skew within a clock at lane flops | 100 ps | func SS: core 65.1, half 60.6 ps; quarter 28.2 ps at its flops, 79.5 ps (SS) and 75.2 ps (FF) with the SRAM read clocks; shift SS: core 88.6 ps | release-1.0 |
| Core against divided clocks at crossing pairs | 100 ps | core/half 58.9 ps (SS), 41.2 ps (FF); core/quarter −83.5 ps (SS), −64.9 ps (FF); half/quarter −73.9 ps (SS), −60.1 ps (FF) | release-1.0 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.20% (6.95 mW); top 0.64% (120.8 mW, each SRAM at its Liberty's 1.94 mW plus the limits' 3 mW) | release-1.0 |
| Coverage | 90% of lines and branches | 100% lines and branches | release-1.0 (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, lane 30/30 and 18/20 | release-1.0 (sign-off) |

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
