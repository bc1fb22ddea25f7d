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
east end. The routed lane is pictured in `runs/lane-route-1.png`.

## Status

The design is **not signed off**. Both levels are at full size with TAPS = 14 and the
testbench passes. The lane is routed to GDS with scan chains and clock trees, and no
router violation (run lane-route-1); its first whole sign-off run was started on that
database and is recorded there as far as it went. The top is placed with its chains
and has the flow's clock trees (run top-cts-1), which miss badly: the lanes sit on a
macro tree about 500 ps ahead of the top's registers. It has no routed database, GDS or
sign-off run yet.
Figures below come from commit 8b1ac22 (bench and coverage), cb85f56 (lane) and
7556c83 (top placement), each named with its run in `runs/`. Open items stand in
`signoff/pending`.

**RTL freeze** is declared at commit 8b1ac22. The last two RTL changes each answer a
run: the lane's resets are registered at their pins (lane-place-1, −18.6 ps on
`rst_half_n` to `coef_we_q`), and the core tree starts behind the same delay line and mux
cell as the divided clocks (the plan's clock section, findings R4 and R6). CI runs
coverage from this commit on. A later RTL change needs a reason from a report, a review
or a failing test.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | bench-1 |
| Buffer read to DAC pins | at most 22 core cycles | 17 | bench-1 |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,475 with the flow's synthesis) | lane-synthesis-1 |
| Starting utilization, lane | 58% | 57.9% | lane-place-1 |
| Starting utilization, top | 52% | 51.9% | top-place-1 |
| Channels between lanes | at most 12 um | 10 um | top-place-1 |
| Outline | about 3:1, long side south | 486.5 x 178.5 um (2.73:1) | top-place-1 |
| SLVT share | at most 35% | 0.3% lane, 0.4% top (placed) | lane-cts-1, top-place-1 |
| Setup at SS, lane | 0 | WNS −13.0 ps routed, extracted | lane-route-1 |
| Hold at FF, lane | 0 | −32.6 ps routed, extracted (−33.7 ps at SS) | lane-route-1 |
| Router violations, lane | 0 | 0 | lane-route-1 |
| Placed setup at SS, top | 0 | WNS 0.0 ps (ideal clocks) | top-place-1 |
| Timing exceptions among core, half, quarter | none | none | ci-1 (sign-off early checks) |
| Skew within a clock at lane flops | 100 ps | lane's own tree: 35.2 ps core, 60.0 ps half (SS, routed); top's part not built | lane-route-1 |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | lane's own tree: 191.2 ps core, 268.9 ps half (SS, routed); top's part not built | lane-route-1 |
| Core against divided clocks at crossing pairs | 100 ps | not measured yet (no top tree) | open |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane estimate 1.63% VDD, 1.73% VSS (OpenROAD, placed, 41 mW) | lane-cts-1 |
| Coverage | 90% of lines and branches | passes in CI from the freeze commit | ci-2 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, lane 30/30 and 19/20 | bench-1 |

Open:
- The lane's views from the routed lane, then the top's clock tree, routing and GDS,
  and a whole sign-off run at both levels (`make signoff`). The top's first clock-tree
  run stopped (ODB-0370: the tree builder may not reconnect a do-not-touch delay stage);
  the mark is now lifted for the tree builder and set again for repair.
- The lane's port registers are clocked off the mean arrival that the port budgets
  count from, which leaves hold misses on the inputs (−32.6 ps at FF, −33.7 ps at SS)
  and a setup miss on `coef_we_q` (−13.0 ps at SS) after routing (lane-route-1). The
  tree must clock them at the mean arrival.
- The lane's insertion delays (191.2 ps core, 268.9 ps half at SS) are over the plan's
  lane share of 180 ps, and its half-clock skew (60.0 ps) over the plan's 50 ps share.
- The lane's first sign-off run failed structure (unread `test_mode`) and crossings
  (core and half not declared related); the configuration now allows the first with its
  reason and declares the pair related, and the run is to be repeated.
- The top's balanced trees between lanes 3 and 4 (R4) are not built yet. The flow's
  tree builder, with the SRAM clock pins hung on the register tree, gave `clk_core`
  arrivals from 583 to 1,095 ps and WNS −1,334 ps at SS (top-cts-1).
- The lane's `scan_out[0]` to `scan_out[2]` have no port buffer (sign-off's electrical
  check), because the stitch joins each port to the last flop's own net.
- The flat timing, clock figure, utilization, scan shift and four-state scripts have
  run only on stand-ins (placement parasitics, a trial stitch of the top). None has
  run on a routed hierarchy.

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
| `make lane-views` | the lane's LEF, and its Liberty for each corner in a session of its own |
| `make top-place`, `make top-cts`, `make top-final` | the top on the lane's views |
| `make signoff` | every level to GDS, the sign-off command at each level, and the own checks below |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make utilization` | utilization, channels and SLVT share of both final layouts |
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
