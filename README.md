# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![The routed top of release 1.4: lane row, SRAM row, DAC register row, routed clock wires and ECO 2's six registers](runs/top-eco2-1.png)

The routed top of release 1.4 (run top-eco2-1, `make layout-picture`): the eight lanes
west to east, the twelve SRAMs in the top strip above lanes 4 to 7, the DAC register row
along the south edge, and the routed wires of every clock net, coloured by layer, so
that the trunks from the clock unit at the centre of the south edge to the lane pins and
up the channel between lanes 3 and 4 show. ECO 2's six new registers are marked in
magenta, with the top's control logic above lane 3. The supply grid is left out.

## Status

**Release 1.3 (commit 810c3be) is the hand-off** (record release-1.3). **Release 1.4** is
its successor with ECO 2 (record eco2-1), which mends two faults of the top's RTL that
release 1.3 and speed grade 1228 share:

- a `SKEW_CTRL` write that turned the skew loop on, carried out on the `clk_half` edge in
  the middle of a quarter period, made the first integrator step with the old gain (the
  enable is now registered beside the step);
- the read side's copy of `rst_pcs_n` and the write side's copy of `rst_core_n` fell
  asynchronously into registers that the other side's reset does not clear
  (`UNDERRUNS`, `reading`, the PCS counters). Each now passes one register of the
  receiving clock behind its synchronizer, so the read side sees a PCS reset at the first
  or second `clk_quarter` edge after the pin falls, and the write side a core reset at
  the first or second `clk_pcs` edge (`doc/interface.rst`, Resets).

ECO 2 is a set of patches on release 1.3's sources (`eco/eco2/`, applied by `make
eco2-source`), so `rtl/` and the locked testbench stay as they are. Because it adds six
registers, release 1.4's top is laid out anew with release 1.1's flow settings and timing
ECO stage, on the unchanged lane, and a scripted stage on the routed database then
balances the lanes' clock trunk (`make top-eco2-final top-eco2-eco-layout
top-eco2-balance`). `make
signoff` and CI build and judge release 1.4. ECO 1's layout stage (`make eco1`,
`flow/scripts/eco1*.tcl`, `scripts/eco_cones.py`, `scripts/eco1_compare.py`,
`scripts/frozen_except.py`, `signoff/peregrine_fpi_eco1.toml`) stays in the tree outside
them; at commit 7814329 `make signoff` builds release 1.3 with it.

The figures of release 1.4 come from runs top-eco2-1, top-eco2-2 and signoff-eco2-2
(commits 63143eb to 18e158b, a build folder that started empty, each step run by hand). Release 1.4 has
not had its release run (`make signoff` from a clean checkout of a release commit and
`--release` on both levels), so it is not yet the hand-off.

| Release | Commit | Contents | Record |
|---|---|---|---|
| 1.0 | 0e4bce1 | both levels signed off; hand-off models without arcs on the divided clocks | release-1.0 |
| 1.1 | 93a3dfb | release 1.0's layouts and the complete hand-off models | release-1.1 |
| 1.2 | ec5a265 | release 1.1 with ECO 1 on the top | release-1.2 |
| 1.3 | 810c3be | release 1.1 with ECO 1 made again: shared nets isolated, no barred cell, reset cases and the integrator probe | release-1.3, eco1-2 |
| 1.4 | not released | release 1.1's lane and a new top with ECO 1 and ECO 2 | eco2-1, top-eco2-1, top-eco2-2, signoff-eco2-2 |

- **`fpi_lane`: `SIGNOFF PASS`**, 28 checks passed, unchanged since release 1.1: setup
  +3.2 ps at SS, hold +7.0 ps at FF, IR drop 0.20%, 6.95 mW (signoff-eco2-1, equal to
  release-1.3).
- **Release 1.4's top (`signoff/peregrine_fpi_eco2.toml`): `SIGNOFF PASS
  peregrine_fpi_eco2`**, 29 checks passed, with release 1.3's limits. Setup +22.4 ps at
  func SS (read select into the gearbox; release 1.3 +35.0 ps), +287.8 ps at FF; hold
  +15.2 ps at FF on registers and +13.9 ps on the `dac_data` outputs; power 120.8 mW,
  IR drop 0.48%. The equivalence check decides every point, so the `tool:` item that kept
  release 1.3's ECO top `SIGNOFF OPEN` does not arise here. Bench 17 of 17, gate-level
  runs 24 of 24, mutants 29/30 and 19/20, 100% lines and branches (signoff-eco2-2).
- **Own checks:** scan shift at both levels, four-state on the released and patched RTL
  and on the final netlist, the integrator probe, utilization (lane 58.2%, top 52.7%,
  channels 9.99 to 10.04 um, SLVT 0.4%), the hand-off views and flat timing pass
  (signoff-eco2-2). Flat timing reads setup +22.4 ps at func SS, hold +7.7 ps at FF, and
  every clock figure within its limit. The first layout read 107.8 ps of `clk_core` skew
  at lane flops in shift mode (signoff-eco2-1), because its trunk reached lanes 4 to 7
  about 25 ps after lanes 0 to 3; the trunk balance stage, six west trunk buffers moved
  to the regular threshold with wires and footprints kept, brought it to 86.3 ps
  (top-eco2-2).
- **Tests of ECO 2 (eco2-1):** the skew step test at sixteen request phases fails on the
  RTL without the mend at both core periods (8 of 16 phases, `SKEW_ACC` 7 over a multiple
  of 100) and passes with it; the RTL assertion that the read side's copy of the PCS
  reset changes only at a quarter edge fires in the bench's PCS reset runs on the RTL
  without the notice register and holds with it. No mutant of the sign-off draw lands in
  ECO 2's new registers.
- **Hand-off frame:** release 1.4's top keeps release 1.1's ports, pin shapes, pin order,
  outline and core area, and its abstract equals one written from release 1.1's rebuilt
  routed top byte for byte (frame-eco2-1); its placement, tree and routing are new. The
  timing repair leaves a few scan flops at another size or threshold although
  `DONT_USE_CELLS` names them (the top's `u_dac_row.dac_data[111]` is `SDFHx4` SLVT; the
  lane has five such), each within every sign-off limit (`doc/integration.rst`, Hand-off
  views).
- **Open for release 1.4:** its release run. The setup margin of the read select into
  the gearbox is 13 ps smaller than release 1.3's (+22.4 against +35.0 ps at sign-off).

### Release 1.3

Release 1.3's top is ECO 1 (the integrator preset, `SKEW_LOAD` at 0x016) made on release
1.1's routed top. Its release run of commit 810c3be (record release-1.3) rebuilt release
1.1's layouts and run eco1-2's ECO layout byte for byte: `SIGNOFF PASS fpi_lane` and
`SIGNOFF PASS peregrine_fpi` (release 1.1's top), and `SIGNOFF OPEN peregrine_fpi_eco1`
on one `tool:` item (the equivalence check leaves the deframer's 32 CRC registers
undecided; `make eco1-undecided` proves them equal with BDDs), so its release bars fail.
ECO 1 added 313 cells, removed 152 and moved none; flat timing, scan, four-state,
utilization and the hand-off views passed on it. Release 1.3 carries both faults that
ECO 2 mends.

**RTL freeze** is declared at commit 8b1ac22. One change was made since, to
assertion-only code: the buffer's Gray-step assertions read a flop without reset and
fired at 4 ns in every random-initialization gate run of sign-off (lane-route-2); they
now also wait for the link in the present cycle. Synthesis removes that code. Releases
1.2 to 1.4 change the RTL only through `eco/rtl.patch` and, for 1.4, `eco/eco2/rtl.patch`.

The table gives release 1.4 from runs top-eco2-1, top-eco2-2 and signoff-eco2-2, with
release 1.3's figure where it differs.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | signoff-eco2-2 |
| Buffer read to DAC pins | at most 22 core cycles | 17 | signoff-eco2-2 (sign-off bench) |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,475 with the flow's synthesis) | lane-synthesis-1 |
| Outline, lane | at most 4,925 um² (RTL freeze) | 4,899 um², 46.17 x 106.11 um | signoff-eco2-1 |
| Outline, top | at most 87,400 um², about 3:1, long side south | 86,964 um², 486.54 x 178.74 um (2.72:1) | signoff-eco2-2 |
| Starting utilization, lane and top | 58% and 52% | 58.2% and 52.7% final | signoff-eco2-2 |
| Channels between lanes | at most 12 um | 9.99 to 10.04 um | signoff-eco2-2 |
| SLVT share | at most 35% | 0.4% of all cells (lane 0.4%, top 0.4%) | signoff-eco2-2 |
| Setup at SS | 0 | lane +3.2 ps; top +22.4 ps (sign-off and flat; release 1.3 +35.0 and +35.6) | signoff-eco2-1, signoff-eco2-2 |
| Hold | 0 | lane +7.0 ps; top +15.2 ps on registers, +13.9 ps on outputs (sign-off); flat +7.7 ps (func and shift FF) | signoff-eco2-1, signoff-eco2-2 |
| Router violations | 0 | 0 lane, 0 top | top-eco2-1, signoff-eco2-2 |
| Timing exceptions among core, half, quarter | none | none | signoff-eco2-2 (sign-off exceptions check) |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 537.3, half 569.7, quarter 606.2 ps (with its SRAM read clocks); shift SS: core 558.8 ps | signoff-eco2-2 (flat timing) |
| Skew within a clock at lane flops | 100 ps | func SS: core 63.3, half 36.9 ps, quarter 78.3 ps with the SRAM read clocks; shift SS: core 86.3 ps (107.8 ps before the trunk balance) | signoff-eco2-2 (flat timing), top-eco2-2 |
| Core against divided clocks at crossing pairs | 100 ps | core/half 61.7 ps, core/quarter −96.4 ps, half/quarter −56.7 ps (SS) | signoff-eco2-2 (flat timing) |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.20% (6.95 mW); top 0.48% (120.8 mW) | signoff-eco2-1, signoff-eco2-2 |
| Coverage | 90% of lines and branches | 100% lines and branches | signoff-eco2-2 (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, lane 30/30 and 18/20 | signoff-eco2-1, signoff-eco2-2 (sign-off) |

### Speed grade 1228 (closure run, not released)

Speed grade 1228 is the same design at a 1.2288 GHz core clock: `clk_core` 813.802 ps,
`clk_half` 1,627.604 ps and `clk_quarter` 3,255.208 ps, every other figure of the
specification unchanged, for a part that drives its DAC at 9.8304 GS/s (`doc/plan.rst`,
"Speed grade 1228", with its throughput table, idle limits and the buffer's depth of
1.67 us). Its RTL is release 1.4's (`build/eco2/src`, ECO 1 and ECO 2). The grade becomes
release 2.0 once both levels pass under `--release` and `make signoff-1228` passes from a
clean checkout of a release commit. `make signoff-1228` passed from a clean clone of commit
804a903 (signoff-1228-4: 16 of 16 steps, both levels `SIGNOFF PASS`), but `--release` has
not been run on its layouts, so the grade is not released. The figures below come from
runs top-1228-3 and signoff-1228-3 (commits 63143eb to 35f83a2, a build folder that
started empty, each step run by hand); the lane's layout is that of lane-1228-2, rebuilt
equal, and signoff-1228-4's layouts and sign-off figures equal them.

![The grade's routed top after its timing ECO stage, with the stage's 68 cells marked](runs/top-1228-3.png)

- **Lane (`signoff/fpi_lane_1228.toml`): `SIGNOFF PASS fpi_lane_1228`**, 27 checks
  passed (signoff-1228-3; `--release` passed on the same layout in signoff-1228-2). Setup
  +3.7 ps at SS (`br_out[1]` against its 133 ps share), hold +2.3 ps at FF, IR drop
  0.27%, 7.55 mW, mutants 30/30 and 18/20, 100% lines and branches, 24 of 24 gate-level
  runs, now with release 1.4's top and bench around it. Its repair after the tree holds
  the half-to-core paths to a 90 ps margin for the top's divided trees
  (`flow/fpi_lane_1228/repair.sdc`).
- **Top (`signoff/peregrine_fpi_1228.toml`), on ECO 2's sources and the grade's timing
  ECO stage** (67 hold buffers in four sessions, func and shift at FF and SS, and one
  inverter swapped to LVT for its slew). Setup +47.4 ps on registers
  and +33.7 ps on `scan_out[34]` at func SS, +178.2 ps at FF; hold +10.9 ps at FF and
  +32.1 ps at SS in both modes (a PCS input); IR drop 0.75% (top-1228-2: 1.12% on VSS);
  power 126.9 mW; bench 17/17, gate-level runs 24/24, mutants 29/30 and 19/20, 100%
  coverage: `SIGNOFF PASS peregrine_fpi_1228`, 29 checks passed (signoff-1228-3). The
  first sign-off of this layout failed only because the IR row in `signoff/pending` had
  nothing left to fail under; the row was removed and the top signed off again.
- **Flat timing of the routed hierarchy (signoff-1228-3): `clock_figures: PASS`.** Setup
  +10.3 ps at func SS, hold +6.6 ps at FF, each lane's worst half-to-core path +15.6 ps
  (lane 4) to +24.1 ps (lane 6) at SS, and every clock figure within its limit; the
  shift-mode skew at lane flops is 94.7 ps (top-1228-2: 100.3 ps).
- **Own checks on the final layouts:** scan shift at both levels, four-state on the
  patched RTL at the grade's clocks and on both final netlists, floorplan and scan plan
  of both levels (24 passed each), utilization (lane 58.4%, top 52.7%, channels 9.99 to
  10.04 um, SLVT 0.6%) and `make handoff-1228` with `view_check: PASS` (signoff-1228-3).
- **Cases:** `model/gen_cases.py` settles every case at both core periods, so one set
  serves both grades (cases-1). The grade's own case `short_frames` (3-word frames at
  1.40% idle at the bench's slowest `clk_pcs`, then 96-word frames at 39.63%) plays at
  the end of the grade's first vector run, since the sign-off command takes at most twelve
  bench runs and the bench has twelve.
- **CI** on commit 35f83a2: 17 passed, 0 failed, 759 s (ci-14).

| Target (specification, at the grade's clocks) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | signoff-1228-3 (sign-off bench) |
| Buffer read to DAC pins | at most 22 core cycles | 17 | signoff-1228-3 (sign-off bench) |
| Outline, lane and top | at most 4,925 and 87,400 um² | 4,899.1 and 86,964 um² | signoff-1228-3 (goals) |
| Starting utilization | 58% lanes, 52% top | 57.9% and 51.9% at the floorplan; 58.4% and 52.7% final | study-1228-1, signoff-1228-3 |
| Channels between lanes | at most 12 um | 9.99 to 10.04 um | signoff-1228-3 |
| SLVT share | at most 35% | 0.6% of all cells | signoff-1228-3 |
| Setup at SS | 0 | lane +3.7 ps; top +33.7 ps (`scan_out[34]`), +47.4 ps on registers; flat +10.3 ps | signoff-1228-3 |
| Hold (SS and FF) | 0 | lane +2.3 ps (FF); top +10.9 ps (FF, a PCS input); flat +6.6 ps (FF) | signoff-1228-3 |
| Timing exceptions among core, half, quarter | none | none | signoff-1228-3 (sign-off exceptions check) |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 534.9, half 575.6, quarter 574.0 ps (with its SRAM read clocks); shift SS: core 565.3 ps | signoff-1228-3 |
| Skew within a clock at lane flops | 100 ps | func SS: core 62.8, half 48.9 ps, quarter 63.3 ps with the SRAM read clocks; shift SS: core 94.7 ps | signoff-1228-3 |
| Core against divided clocks at crossing pairs | 100 ps | core/half 69.7 ps (SS), 51.0 ps (FF); core/quarter −40.8 ps; half/quarter 48.4 ps (SS) | signoff-1228-3 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.27%; top 0.75% | signoff-1228-3 |
| Coverage | 90% of lines and branches | 100% lines and branches at both levels | signoff-1228-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 30/30 and 18/20; top 29/30 and 19/20 | signoff-1228-3 |
| Router violations | 0 | 0 lane, 0 top (base and ECO) | top-1228-3 |

Worst paths by class, at SS in func mode (ps): the lane's from classes-1228-1 (its
layout is unchanged), the top's from `make classes-top-1228 G1228_TOP_VARIANT=eco` on the
layout of top-1228-3 with sign-off's SS extraction (23 classes in 20 s), and flat timing
(signoff-1228-3):

| Class | Lane alone or top | Flat |
|---|---|---|
| Lane register to register, core | +10.2 (bank select to products) | . |
| Lane half to core (trim taps) | +92.6 | +15.6 (lane 4) to +24.1 (lane 6) |
| Lane coefficient banks into the products | +124.8 | . |
| Lane ports | +3.7 at sign-off (`br_out[1]`, 133 ps share), +6.0 in the class script | . |
| Exchange, lane to copy register or lane | +297.9 at the lanes' pins | . |
| Exchange, copy register to lane | +275.5 | . |
| Window to lanes | +209.5 | . |
| Bank select to lanes | +412.2 | . |
| Lane outputs to the DAC row | +352.2 | . |
| Half ports and half reset of the lanes | +1,024.1, +108.9 | half ports +87.3 |
| Buffer read data, SRAM to gearbox | +69.2 | . |
| Buffer read select to gearbox (quarter to core) | +49.3 | . |
| Half to core, core to half, core to quarter | +495.0, +92.3, +47.4 | . |
| DAC pins | +187.3 | . |
| Skew-error input | +1,106.5 | . |
| Register port, PCS input | +1,743.1 in, +1,662.9 out; +883.8 | . |
| Scan outputs in func mode | +3.5 in the class script (SDC budget), +33.7 at sign-off (`scan_out[34]`) | . |

The thinnest margins: the lane's `br_out[1]` port path, +3.7 ps at SS; the top's scan
outputs in func mode, +3.5 ps against the SDC's output budget (+33.7 ps under sign-off's
port budgets); and the shift-mode skew at lane flops, 94.7 ps of 100.

**Open:** the release bars of the top (`--release`) and the release run (`make
signoff-1228` from a clean checkout of a release commit, with `--release` on both
levels), which names release 2.0. A bench run of its own for `short_frames` is not
possible under the sign-off command's limit of twelve runs.

## Tools

The project needs the installed tools: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with pytest (`.ci/run` installs pytest if it is missing).

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's
tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels of release
1.1's RTL, the patched model's tests, `signoff run signoff/peregrine_fpi_eco2.toml --only
lock,design,bench` and the integrator probe on release 1.4's patched design, the lane
flow through global placement with its gates (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed
lane and on release 1.4's top netlist, the floorplan and scan check, the same for speed
grade 1228 with its bench, and the regeneration of the cases, and ends with a count of
passed and failed steps.

| Target | What it does |
|---|---|
| `make bench`, `make bench-lane` | the testbench under the sign-off command |
| `make mutants`, `make mutants-lane` | mutant runs |
| `make cases` | test inputs in `tests/cases/` from the reference model, settled at both grades' core periods (CI compares them with a new run) |
| `make lane-place`, `make lane-cts`, `make lane-final` | the lane through placement, the clock tree, or to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage on the routed level, as the `eco` variant of its flow; the top's runs in shift mode, and `make signoff` runs it |
| `make lane-views` | the lane's LEF, and its Liberty for each corner in a session of its own |
| `make top-place`, `make top-cts`, `make top-final` | the top on the lane's views |
| `make eco1-source`, `make eco1-synth` | the frozen sources with `eco/*.patch` (ECO 1) in `build/eco1/src`, and their synthesis with the top's settings |
| `make eco2-source` | ECO 1's sources with `eco/eco2/*.patch` (ECO 2) in `build/eco2/src`, which release 1.4 and speed grade 1228 read |
| `make top-eco2-final`, `make top-eco2-eco-layout`, `make top-eco2-balance` | release 1.4's top on those sources and the lane's views, in `build/flow/peregrine_fpi_eco2`, then release 1.1's timing ECO stage on it, then the lane trunk balance (any `top-*` target runs there as `top-eco2-*`) |
| `make bench-eco2`, `make mutants-eco2`, `make signoff-early-top-eco2` | the testbench, mutants and coverage, and the early check of the netlist, of release 1.4 |
| `make eco1` | ECO 1's layout stage on release 1.1's routed top, which release 1.3 was; it is no longer part of `make signoff` or CI (see Status) |
| `make bench-eco1`, `make mutants-eco1`, `make model-test-eco1` | the testbench, mutants and coverage of release 1.3's design, and the patched model's tests |
| `make preset-probe` | the preset test on release 1.4's RTL with the integrator watched at every `clk_half` edge |
| `make signoff` | release 1.4 to GDS (the lane, then the top and its timing ECO stage), the sign-off command on both, and the own checks below on its layouts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the lane and of release 1.4's top in `build/handoff/` |
| `make utilization` | utilization, channels and SLVT share of both final layouts |
| `make layout-picture` | the picture above, from release 1.4's final top (`PICTURE_MARK` names cells to mark) |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan and scan plan check |
| `make lane-1228-place`, `make lane-1228-final`, `make lane-1228-views`, `make top-1228-synth`, `make top-1228-final` | speed grade 1228: the lane, its views and the top on them at the 813.802 ps core period, in `build/flow/fpi_lane_1228` and `build/flow/peregrine_fpi_1228` |
| `make signoff-early-lane-1228`, `make signoff-early-top-1228` | `signoff run --early` on the grade's placed lane and on its top's netlist |
| `make check-floorplan-lane-1228`, `make check-floorplan-top-1228` | floorplan and scan plan check of the grade's layouts |
| `make classes-lane-1228`, `make classes-top-1228` | the grade's setup slack by path class at a stage (`CLASS_STAGE`, `CLASS_MODE`, `CLASS_ONLY`), in `build/study-1228` |
| `make top-1228-eco`, `make top-1228-eco-layout` | the grade's timing ECO stage on its routed top (hold in both modes at SS and FF, slew), as the `eco` variant; the second only when an input changed |
| `make handoff-1228` | the grade's GDS, LEF, Liberty in both modes at SS, TT and FF, netlists, SPEF and SDC of both levels with the views check, in `build/handoff-1228/` |
| `make signoff-1228` | the grade at both levels to GDS with the top's ECO stage, the sign-off command on both, the own checks on its layouts and the hand-off views (`SIGNOFF_RECORD=1` rewrites the figures rows) |

The own checks that `make signoff` runs after the sign-off command are
`scripts/clock_figures.py --run` (flat timing of the hierarchy in both modes at SS and
FF, with insertion delay and skew at lane flops and at crossing pairs),
`scripts/utilization.tcl`, `scripts/scan_shift.py` at both levels and
`scripts/four_state.py` on the released and the patched RTL and on the final netlists,
each on release 1.4's layouts, and the integrator probe (`scripts/preset_probe.sh`). `doc/verification.rst` describes each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog of release 1.1: `lane/`, `top/`, `cells/` (wrappers around kit cells and synchronizers) |
| `eco/` | ECO 1 (releases 1.2 to 1.4) as patches against `rtl/`, `model/` and `tb/`, and ECO 2 (release 1.4, speed grade 1228) in `eco/eco2/` as patches on top of them |
| `sim/` | behavioural model of the SRAM macro and its read probe |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level, modes func and shift |
| `flow/` | ORFS settings and the project's Tcl and Python hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | CI steps, `make signoff`, the floorplan and scan check, and the own timing, scan and four-state checks |
| `runs/` | table of runs and their records |
