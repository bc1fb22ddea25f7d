# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![Top level after routing](runs/top-route-1.png)

The routed top (run top-route-1): eight lanes west to east, the SRAM row in the top
strip, the DAC register row and the three clock trunks in the south strip, the PCS
input at the east end. Its clock trees are pictured in `runs/top-route-1-clocks.png`
and the routed lane in `runs/lane-route-2.png`.

## Status

The design is **not signed off**. Both levels are routed to GDS with scan chains and
clock trees and no router violation, and the sign-off command has run every check on
each: the lane in runs lane-route-2 (a second run on the same layout at commit
165a2b2) and the top in run top-route-1. Neither level passes. The lane misses hold on
its half-clock input registers, whose setup and hold windows are nearly closed, and one
clock pin's slew. The top misses setup by 11 to 45 ps on scan paths through lanes 6 and
7, hold by 4 ps on nine PCS inputs at FF and by up to 34 ps on `scan_en` in shift, and
the slew limit on 102 pins at SS, and its levels check fails while the lane's does. Its crossing and unread-input entries were written
after its run and have not been judged yet. Figures below come from commit
165a2b2 (lane) and 165a2b2 (top), each named with its run in `runs/`. Open items stand
in `signoff/pending`.

**RTL freeze** is declared at commit 8b1ac22. One change was made since, to
assertion-only code: the buffer's Gray-step assertions read a flop without reset and
fired at 4 ns in every random-initialization gate run of sign-off (lane-route-2); they
now also wait for the link in the present cycle. Synthesis removes that code, and the
lane's gate runs then passed. A later RTL change needs a reason from a report, a
review or a failing test.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | bench-1, lane-route-2 (sign-off) |
| Buffer read to DAC pins | at most 22 core cycles | 17 | bench-1, lane-route-2 (sign-off) |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,475 with the flow's synthesis) | lane-synthesis-1 |
| Starting utilization, lane | 58% | 57.9% | lane-place-1 |
| Starting utilization, top | 52% | 51.9% | top-place-1 |
| Channels between lanes | at most 12 um | 10 um | top-place-1 |
| Outline | about 3:1, long side south | 486.5 x 178.5 um (2.73:1) | top-place-1 |
| SLVT share | at most 35% | 0.3% lane, 0.4% top (placed) | lane-cts-1, top-place-1 |
| Setup at SS, lane | 0 | −3.5 ps (`br_out` output budget), −0.2 ps inside | lane-route-2 |
| Hold, lane | 0 | −48.3 ps at SS, −39.3 ps at FF (func), −88.3 ps at SS (shift), 77 half input registers | lane-route-2 |
| Setup at SS, top | 0 | −11.4 ps (`scan_in[29]` to lane 7), −44.7 ps at `scan_out[28]` | top-route-1 |
| Hold, top | 0 | −3.9 ps at FF (func, 9 PCS inputs), −34.2 ps at FF (shift, `scan_en`) | top-route-1 |
| Router violations | 0 | 0 lane, 0 top | lane-route-2, top-route-1 |
| Timing exceptions among core, half, quarter | none | none | lane-route-2 (sign-off exceptions check) |
| Skew within a clock at lane flops | 100 ps | func SS: core 26.5 ps, half 70.3 ps, quarter 33.4 ps at its flops but 165.4 ps with the SRAM read clocks; shift SS: core 128.8 ps | flat-1 |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 532.5 ps, half 622.6 ps, quarter 676.1 ps (with the SRAM read clocks); shift SS: core 633.5 ps | flat-1 |
| Core against divided clocks at crossing pairs | 100 ps | func SS: core/half −94.9 ps, core/quarter −148.5 ps, half/quarter −123.7 ps (both at an SRAM read clock) | flat-1 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.21% (sign-off, 6.92 mW at SS); top 0.50% VDD, 0.49% VSS (sign-off, static, lanes and SRAMs as their views state) | lane-route-2, top-route-1 |
| Coverage | 90% of lines and branches | 100% lines and branches (sign-off); passes in CI | lane-route-2, ci-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, lane 30/30 and 19/20 | bench-1 |

Open:
- Lane hold on the 77 half-clock input registers. The lane's 133 ps share must hold
  40 ps of setup uncertainty, the setup and hold times and 5% of derate on both the
  reference register's and the port register's 250 ps of tree, so setup slack plus hold
  slack is 0 to 15 ps on these paths. The port alignment after the lane's tree moved
  them 23 to 53 ps late, and neither the flow's hold repair nor the ECO stage could add
  delay without breaking setup. What limits it is the share against the lane's
  half-tree insertion; a shorter half tree, or a finer alignment step, is the next
  attempt.
- The alignment buffer in front of `rst_half_q_n` drives six registers over a long
  wire: 63.8 ps of clock-pin slew at TT against 60 ps.
- Output registers clocked late now move one level up the lane's tree
  (`PORT_ALIGN_OUTPUT_TARGETS`), which should clear the −3.5 ps at `br_out`; no run
  has used it yet.
- The ECO stage (`make lane-eco`, `flow/scripts/eco.tcl`) ran to GDS on lane-route-1
  and left setup −13.6 ps and hold −7.1 ps, since no kit cell adds hold there without
  costing more setup. On lane-route-2 it stopped after routing with "the design has
  unrouted nets", so the lane's sign-off stays on the base layout.
- Top: the scan paths to and from lanes 6 and 7 cross the die from the scan pins on
  the north edge west; the slew misses at SS (worst 0.46 ns at `_21755_/Y`); hold on
  PCS inputs and on `scan_en` in shift. These are for the top's ECO stage.
- The top's crossings (293 in func, 1,060 in shift) and its 16 unread `ctrl_wdata`
  bits are listed in `signoff/peregrine_fpi.toml` since its run; the next run judges
  them.
- The own checks on the final netlists: the scan shift runs (lane 4 chains, top 40 chains) and
  the four-state gate run pass. The flat timing and clock figures ran in full (flat-1) and
  fail: setup −87.4 ps on scan paths into lane 7, hold −5.8 ps at FF into lane 3's
  `coef_we` register, the SRAM read clocks about 130 ps behind the quarter flops, and
  the core clock's insertion and skew at lane flops in shift mode.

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
| `make lane-eco` | the ECO stage on the routed lane, as the `eco` variant of its flow (`make top-eco` for the top) |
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
