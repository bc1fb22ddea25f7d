# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![The routed top of release 1.3: lane row, SRAM row, DAC register row, routed clock wires and the cells of ECO 1](runs/eco1-2.png)

The routed top of release 1.3 (run eco1-2, `make layout-picture`): the eight lanes west
to east, the twelve SRAMs in the top strip above lanes 4 to 7, the DAC register row
along the south edge, and the routed wires of every clock net, coloured by layer, so
that the trunks from the clock unit at the centre of the south edge to the lane pins and
up the channel between lanes 3 and 4 show. The 313 cells of ECO 1 are marked in
magenta, above lane 3, with the isolation buffer and three hold buffers at the reset
register east of them. The supply grid is left out.

## Status

**Release 1.3 (commit 810c3be) is the hand-off** (record release-1.3). It carries the same
ECO 1 as release 1.2 (the integrator preset, `SKEW_LOAD` at 0x016, `doc/interface.rst`),
made again on release 1.1's routed top so that the unchanged logic keeps release 1.1's
margins (`doc/plan.rst`, Release 1.3). The figures below come from the release run of commit 810c3be
(record release-1.3): `make signoff` from a clean checkout with an empty build folder,
which rebuilt release 1.1's layouts and run eco1-2's ECO layout byte for byte, and the
release bars on both levels.

| Release | Commit | Contents | Record |
|---|---|---|---|
| 1.0 | 0e4bce1 | both levels signed off; hand-off models without arcs on the divided clocks | release-1.0 |
| 1.1 | 93a3dfb | release 1.0's layouts and the complete hand-off models | release-1.1 |
| 1.2 | ec5a265 | release 1.1 with ECO 1 on the top | release-1.2 |
| 1.3 | 810c3be | release 1.1 with ECO 1 made again: shared nets isolated, no barred cell, reset cases and the integrator probe | release-1.3, eco1-2 |

Each release rebuilds from a checkout of its commit with an empty build folder and `make
signoff` (`DEVELOPERS.md`). In every checkout from release 1.2 on, `make signoff` builds
release 1.1's layouts first, exactly as at commit 93a3dfb (`rtl/` and the base flow are
unchanged), and then ECO 1 on them, with the ECO stage of that checkout. Release 1.2's
ECO layout therefore comes only from a checkout of ec5a265 (record release-1.2).

- **`fpi_lane` is signed off**, unchanged since release 1.1: `SIGNOFF PASS fpi_lane`,
  28 checks passed, also under `--release` (49 minutes), setup +3.2 ps at SS, hold +7.0
  ps at FF, IR drop 0.20%, 6.95 mW (release-1.3).
- **Release run of commit 810c3be (release-1.3):** `make signoff` from a clean checkout
  with an empty build folder, 23:45 to 07:10 UTC, `signoff: 19 passed, 0 failed`. It rebuilt the lane,
  release 1.1's top and its timing ECO stage equal to release 1.1's layouts byte for
  byte, and the ECO 1 layout, its routing passes and its records equal to run eco1-2's.
  `SIGNOFF PASS fpi_lane` and `SIGNOFF PASS peregrine_fpi` (release 1.1's top);
  `SIGNOFF OPEN peregrine_fpi_eco1` on the equivalence item below; under `--release`,
  `SIGNOFF PASS fpi_lane` and `SIGNOFF FAIL peregrine_fpi_eco1` (the release bars take
  no open item). Every own check passed: four-state on both RTLs and the ECO
  netlist, the integrator probe, scan shift at both levels, flat timing (its figures
  equal run eco1-2's byte for byte), utilization and `make handoff` with its views
  check.
- **The ECO top (`signoff/peregrine_fpi_eco1.toml`) is not signed off.** Every check
  passes but one item of the equivalence check: against the resynthesized netlist it
  leaves the deframer's 32 CRC registers undecided, with ABC at 50,000 conflicts a point.
  The ECO does not touch those registers, and `make eco1-undecided` proves all 32 equal
  on the ECO layout with BDDs (`scripts/eco_cones.py`). The item stands in
  `signoff/pending` as a `tool:` row, so the verdict is `SIGNOFF OPEN` and a release run
  cannot pass.
- **ECO 1 (run eco1-2):** 313 cells added (306 in the new cones of the integrator's 20
  registers, one buffer that isolates their load on `rst_half_sync_n`, six hold
  buffers), 152 cells of old logic removed, none resized, no start cell moved, 668 nets
  rerouted. Ports, pins, pin order, outline, placement and the clock tree equal release
  1.1's, by the sign-off command's frozen check. No cell that the flow's
  `DONT_USE_CELLS` names was added.
- **Timing against releases 1.1 and 1.2:**

  | Figure (ps) | Release 1.1 | Release 1.2 | Release 1.3 |
  |---|---|---|---|
  | Sign-off setup, top (func SS) | +35.0 | +24.8 | +35.0 |
  | Sign-off hold, top (shift FF) | +10.8 | +10.8 | +10.8 |
  | Flat setup (func SS) | +37.0 | +3.1 | +35.6 |
  | Flat setup into the lanes' `clk_half` ports | +66.1 | +3.1 | +60.8 |
  | Flat hold (func FF) | +5.1 | +5.1 | +5.1 |
  | Flat hold (shift FF) | +7.7 | +7.7 | +7.7 |

- **Own checks on the release 1.3 layout:** flat timing of the routed hierarchy passes
  both modes at SS and FF with every clock figure within its limit, and the four-state
  run on its netlist and utilization pass (release-1.3, eco1-2). Its scan shift
  simulation and `make handoff` with the views check pass on it (release-1.3). The
  preset test, with the reset cases of `SKEW_LOAD`, passes on the patched RTL, and the
  integrator probe (`make preset-probe`) passes on it (bench-eco1-2, ci-10).
- **Release 1.1 (commit 93a3dfb) stays signed off** as record release-1.1 gives it:
  `SIGNOFF PASS` at both levels, and its top passed again in the release run of 1.3
  (`SIGNOFF PASS peregrine_fpi`, 30 passed, release-1.3). `make signoff` still builds its layouts and signs its
  top off as `signoff/peregrine_fpi.toml`.
- **Open:** the equivalence item above (`tool:`), so the ECO top is not signed off and
  its release run fails; the flat setup into the lanes'
  `clk_half` ports keeps 5.3 ps less than at release 1.1, because the isolation buffer's
  pin and wire stay on `rst_half_sync_n`. The two HB1xp67 cells of release 1.1's top
  came from the base flow's slew repair in a step that does not read `DONT_USE_CELLS`,
  and stay because that flow is frozen. The integrator probe runs on the RTL only, since
  the sign-off bench may not reach inside the design.

**RTL freeze** is declared at commit 8b1ac22. One change was made since, to
assertion-only code: the buffer's Gray-step assertions read a flop without reset and
fired at 4 ns in every random-initialization gate run of sign-off (lane-route-2); they
now also wait for the link in the present cycle. Synthesis removes that code. Releases
1.2 and 1.3 change the RTL only through `eco/rtl.patch`, which is the same in both.

The table gives release 1.3: the lane's figures, which ECO 1 leaves as they were, and the
ECO top's from the release run of commit 810c3be (record release-1.3: sign-off,
release bars, flat timing and utilization) and run eco1-2 (the ECO stage's own records,
clock figures), whose layout the release run rebuilt byte for byte.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | release-1.3 |
| Buffer read to DAC pins | at most 22 core cycles | 17 | release-1.3 (sign-off) |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,475 with the flow's synthesis) | lane-synthesis-1 |
| Outline, lane | at most 4,925 um² (RTL freeze) | 4,899 um², 46.17 x 106.11 um | release-1.0 |
| Outline, top | at most 87,400 um², about 3:1, long side south | 86,964 um², 486.54 x 178.74 um (2.72:1), unchanged by the ECO | eco1-2 |
| Starting utilization, lane and top | 58% and 52% | 57.9% and 51.9% at the floorplan; 58.2% and 52.8% final | lane-route-5, top-route-3; eco1-2 |
| Channels between lanes | at most 12 um | 9.99 to 10.04 um | eco1-2 |
| SLVT share | at most 35% | 0.4% of all cells (lane 0.4%, top 1.1%) | eco1-2 |
| Setup at SS | 0 | lane +3.2 ps; top +35.0 ps (sign-off), +35.6 ps (flat) | release-1.3 |
| Hold | 0 | lane +7.0 ps; top +10.8 ps (sign-off); flat +5.1 ps (func FF), +7.7 ps (shift FF) | release-1.3 |
| Router violations | 0 | 0 lane, 0 top | release-1.3 |
| Timing exceptions among core, half, quarter | none | none | release-1.3 (sign-off exceptions check) |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 539.3, half 571.1, quarter 606.8 ps (with its SRAM read clocks); shift SS: core 561.4 ps | release-1.3 (flat timing), eco1-2 |
| Skew within a clock at lane flops | 100 ps | func SS: core 65.1, half 60.6 ps; quarter 28.2 ps at its flops, 79.5 ps (SS) and 75.2 ps (FF) with the SRAM read clocks; shift SS: core 88.6 ps | release-1.3 (flat timing), eco1-2 |
| Core against divided clocks at crossing pairs | 100 ps | core/half 58.9 ps (SS), 41.2 ps (FF); core/quarter −83.8 ps (SS), −65.1 ps (FF); half/quarter −73.9 ps (SS), −60.1 ps (FF) | release-1.3 (flat timing), eco1-2 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.20% (6.95 mW); top 0.64% (120.8 mW, each SRAM at its Liberty's 1.94 mW plus the limits' 3 mW) | release-1.3 |
| Coverage | 90% of lines and branches | 100% lines and branches, on the patched design too | release-1.3 (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | ECO top 29/30 and 19/20, lane 30/30 and 18/20 | release-1.3 (sign-off) |
| ECO 1: start cells moved | 0 | 0; 313 cells added, 152 removed, 0 resized, 668 nets rerouted | release-1.3 (sign-off frozen check) |
| ECO 1: unchanged endpoints below 100 ps at the start | lose at most 10 ps (own rule) | none loses more; worst setup of those endpoints 86.9 to 82.0 ps (func SS) | eco1-2 |

### Speed grade 1228 (closure run, not released)

Speed grade 1228 is the same design at a 1.2288 GHz core clock: `clk_core` 813.802 ps,
`clk_half` 1,627.604 ps and `clk_quarter` 3,255.208 ps, every other figure of the
specification unchanged, for a part that drives its DAC at 9.8304 GS/s (`doc/plan.rst`,
"Speed grade 1228", with its throughput table, idle limits and the buffer's depth of
1.67 us). Release 1.3 stays the hand-off. The grade becomes release 2.0 once both levels
sign off and `make signoff-1228` passes from a clean checkout of a release commit; that
run has not been made. The figures below come from the closure run at commits ac42ca7 to
beba7f6 (records lane-1228-2, top-1228-2, flat-1228-2, signoff-1228-2, cases-1,
classes-1228-1, ci-12).

![The grade's routed top after its timing ECO stage, with the stage's 35 cells marked](runs/top-1228-2.png)

- **RTL freeze** at commit 9ed6480: the grade's RTL is release 1.3's (`rtl/` with
  `eco/rtl.patch`), with no patch of its own (study-1228-1). The outlines at 58% and 52%
  are release 1.3's: lane 46.170 x 106.110 um (4,899.1 um²), top 486.54 x 178.74 um
  (86,964 um²), within the grade's outline goals of 4,925 and 87,400 um².
- **Lane (`signoff/fpi_lane_1228.toml`): `SIGNOFF PASS fpi_lane_1228`**, 27 checks
  passed, and `SIGNOFF PASS` under `--release` (28 passed). Setup +3.7 ps at SS
  (`br_out[1]` against its 133 ps share), hold +2.3 ps at FF, IR drop 0.27%, 7.55 mW,
  mutants 30/30 and 18/20, 100% lines and branches, 24 of 24 gate-level runs
  (lane-1228-2). Its repair after the tree holds the half-to-core paths to a 90 ps margin
  for the top's divided trees (`flow/fpi_lane_1228/repair.sdc`, a flow setting of the
  grade; sign-off and the views read the shared constraints without it).
- **Top (`signoff/peregrine_fpi_1228.toml`):** `SIGNOFF FAIL peregrine_fpi_1228`, 28 checks
  passed, failed only the static IR drop on VSS (1.12% against the top's 1.0% share),
  on the layout of the grade's timing ECO stage (`make top-1228-eco-layout`: 34 hold
  buffers found in four sessions, func and shift at FF and SS, and the scan enable's
  driver swapped to SLVT for its slew). Setup +33.5 ps at SS (read select into the
  gearbox), +175.3 ps at FF; hold +33.9 ps at SS and +15.6 ps at FF in both modes;
  power 126.7 mW; equivalence, crossings, bench 17/17, gate-level runs 24/24, mutants
  29/30 and 19/20, 100% coverage, DRC, LVS and routing pass (top-1228-2, signoff-1228-2).
- **Flat timing of the routed hierarchy (flat-1228-2), `clock_figures: FAIL (1
  failures)`:** every slack is positive (setup +10.3 ps at func SS, hold +6.6 ps at FF,
  each lane's worst half-to-core path +11.0 to +21.3 ps at SS, where flat-1228-1 had
  −8.6 ps in lane 1), and every clock figure is within its limit but one: the skew of
  `clk_core` at lane flops in shift mode at SS, 100.3 ps against 100 ps (92.8 ps in the
  first pass). It stands in `signoff/pending`.
- **Own checks on the final layouts:** scan shift at both levels, four-state on the
  patched RTL and on the final netlists at the grade's clocks, floorplan and scan plan of
  both levels, and utilization (lane 58.4%, top 52.7%, channels 9.99 to 10.04 um, SLVT
  0.6% of all cells) pass, and `make handoff-1228` writes the grade's views of both levels
  with `view_check: PASS` (signoff-1228-2).
- **Cases:** `model/gen_cases.py` settles every case at both core periods, so one set
  serves both grades; only `overflow` changed (9 frames refused at both periods), and
  the grade's own case `short_frames` holds 3-word frames at 1.40% idle at the bench's
  slowest `clk_pcs`, then 96-word frames at 39.63%; the design keeps that pace (cases-1).
  The sign-off command takes at most twelve bench runs and the bench has twelve, so the
  case plays at the end of the grade's first vector run rather than in a run of its own.
  On the new cases the release's lane and ECO top keep release 1.3's figures: lane 30/30
  and 18/20 mutants, ECO top 29/30 and 19/20, 100% lines and branches, and every
  gate-level run passes.
- **CI** with the regeneration check of the cases: 17 passed, 0 failed, 664 s (ci-12).

| Target (specification, at the grade's clocks) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | lane-1228-2 (sign-off bench) |
| Buffer read to DAC pins | at most 22 core cycles | 17 | lane-1228-2 (sign-off bench) |
| Outline, lane and top | at most 4,925 and 87,400 um² | 4,899.1 and 86,964 um² | lane-1228-2, signoff-1228-2 (goals) |
| Starting utilization | 58% lanes, 52% top | 57.9% and 51.9% at the floorplan; 58.4% and 52.7% final | study-1228-1, signoff-1228-2 |
| Channels between lanes | at most 12 um | 9.99 to 10.04 um | signoff-1228-2 |
| SLVT share | at most 35% | 0.6% of all cells | signoff-1228-2 |
| Setup at SS | 0 | lane +3.7 ps; top +33.5 ps (read select into the gearbox); flat +10.3 ps | lane-1228-2, signoff-1228-2, flat-1228-2 |
| Hold (SS and FF) | 0 | lane +2.3 ps (FF); top +15.6 ps (FF, a PCS input; the skew-error inputs are not among the 25 worst); flat +6.6 ps (FF) | lane-1228-2, signoff-1228-2, flat-1228-2 |
| Timing exceptions among core, half, quarter | none | none | signoff-1228-2 (sign-off exceptions check) |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 536.4, half 581.5, quarter 581.8 ps (with its SRAM read clocks); shift SS: core 573.6 ps | flat-1228-2 |
| Skew within a clock at lane flops | 100 ps | func SS: core 61.8, half 48.3 ps, quarter 71.1 ps with the SRAM read clocks; **shift SS: core 100.3 ps, over** | flat-1228-2 |
| Core against divided clocks at crossing pairs | 100 ps | core/half 74.3 ps (SS), 56.3 ps (FF); core/quarter −49.6 ps; half/quarter −43.3 ps (SS) | flat-1228-2 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.27%; top VDD 0.52%, **VSS 1.12%, over** (at a `BUFx24` clock buffer at the north end of the channel between lanes 1 and 2) | lane-1228-2, signoff-1228-2 |
| Coverage | 90% of lines and branches | 100% lines and branches at both levels | lane-1228-2, signoff-1228-2 |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 30/30 and 18/20; top 29/30 and 19/20 | lane-1228-2, signoff-1228-2 |
| Router violations | 0 | 0 lane, 0 top (base and ECO) | lane-1228-2, top-1228-2 |

Worst paths by class, at SS in func mode (ps), on the routed databases with sign-off's
SS extraction (`make classes-lane-1228`, `make classes-top-1228 G1228_TOP_VARIANT=eco`,
each in under 25 s, classes-1228-1 for the script), and flat timing (flat-1228-2):

| Class | Lane alone or top | Flat |
|---|---|---|
| Lane register to register, core | +10.2 (bank select to products) | . |
| Lane half to core (trim taps) | +92.6 | +11.0 (lane 3) to +21.3 (lane 7) |
| Lane coefficient banks into the products | +124.8 | . |
| Lane ports | +3.7 at sign-off (`br_out[1]`, 133 ps share), +6.0 in the class script | . |
| Exchange, lane to copy register or lane | +304.1 at the lanes' pins | +277.4 (lane 0 to lane 6); hold +33.8 (lane 6 to the top's copy register) |
| Exchange, copy register to lane | +287.9 | . |
| Window to lanes | +219.7 | . |
| Bank select to lanes | +402.5 | . |
| Lane outputs to the DAC row | +291.9 | . |
| Half ports and half reset of the lanes | +1,058.8, +103.0 | half ports +77.2 |
| Buffer read data, SRAM to gearbox | +41.8 | . |
| Buffer read select to gearbox (quarter to core) | +33.5 | . |
| Half to core, core to half, core to quarter | +478.5, +67.2, +79.6 | . |
| DAC pins | +213.5 | . |
| Skew-error input | +1,112.1 (hold buffers of the ECO stage on it) | . |
| Register port, PCS input | +1,736.8 in, +1,643.7 out; +861.8 | . |
| Scan outputs in func mode | +36.1 (`scan_out[34]`) | . |

The thinnest margins: the lane's `br_out[1]` port path, +3.7 ps at SS; the top's
read select into the gearbox, +33.5 ps (+10.7 ps in the first pass), and its scan
outputs in func mode, +36.1 ps; and the shift-mode skew at lane flops, 100.3 ps of 100.

**Open:** the shift-mode skew at lane flops (100.3 ps, own check, `signoff/pending`);
static IR drop of the top on VSS, 1.12% against the top's 1.0% share, at a `BUFx24`
core-tree buffer that the rebuilt top placed at the north end of the channel between
lanes 1 and 2 (`signoff/pending`, top-1228-2); the top's release bars; the release run (`make signoff-1228` from a clean checkout of a release commit, with
`--release` on both levels), which names release 2.0. A bench run of its own for
`short_frames` is not possible under the sign-off command's limit of twelve runs.

## Tools

The project needs the installed tools: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with pytest (`.ci/run` installs pytest if it is missing).

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's
tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
patched model's tests, `signoff run signoff/peregrine_fpi_eco1.toml --only
lock,design,bench` and the integrator probe on the patched design of ECO 1, the lane flow through global
placement with its gates (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), `signoff run --early` on the placed lane and on
the top's netlist, and the floorplan and scan check, and ends with a count of passed
and failed steps.

| Target | What it does |
|---|---|
| `make bench`, `make bench-lane` | the testbench under the sign-off command |
| `make mutants`, `make mutants-lane` | mutant runs |
| `make cases` | test inputs in `tests/cases/` from the reference model, settled at both grades' core periods (CI compares them with a new run) |
| `make lane-place`, `make lane-cts`, `make lane-final` | the lane through placement, the clock tree, or to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage on the routed level, as the `eco` variant of its flow; the top's runs in shift mode, and `make signoff` runs it |
| `make lane-views` | the lane's LEF, and its Liberty for each corner in a session of its own |
| `make top-place`, `make top-cts`, `make top-final` | the top on the lane's views |
| `make eco1-source`, `make eco1-synth` | the frozen sources with `eco/*.patch` in `build/eco1/src`, and their synthesis with the top's settings |
| `make eco1` | ECO 1 on release 1.1's routed top: the changed cones, the isolation of shared nets, their repair, incremental routing, the comparison of unchanged endpoints with the start, the list of barred cells, and GDS |
| `make bench-eco1`, `make mutants-eco1`, `make model-test-eco1` | the testbench, mutants and coverage, and the model's tests on the patched design |
| `make preset-probe` | the preset test on the patched RTL with the integrator watched at every `clk_half` edge |
| `make signoff` | every level to GDS (release 1.1, then ECO 1), the sign-off command on the lane, the base top and the ECO top, and the own checks below on the ECO layout |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the lane and of the ECO top in `build/handoff/` |
| `make utilization` | utilization, channels and SLVT share of both final layouts |
| `make layout-picture` | the picture above, from the ECO top's final database, with the ECO's cells marked |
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
each on the ECO top's layout, and the integrator probe (`scripts/preset_probe.sh`). `doc/verification.rst` describes each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog of release 1.1: `lane/`, `top/`, `cells/` (wrappers around kit cells and synchronizers) |
| `eco/` | ECO 1 (releases 1.2 and 1.3) as patches against `rtl/`, `model/` and `tb/` |
| `sim/` | behavioural model of the SRAM macro and its read probe |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level, modes func and shift |
| `flow/` | ORFS settings and the project's Tcl and Python hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | CI steps, `make signoff`, the floorplan and scan check, and the own timing, scan and four-state checks |
| `runs/` | table of runs and their records |
