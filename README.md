# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![The routed top of release 1.2: lane row, SRAM row, DAC register row, routed clock wires and the cells of ECO 1](runs/eco1-1.png)

The routed top of release 1.2 (run eco1-1, `make layout-picture`): the eight lanes west
to east, the twelve SRAMs in the top strip above lanes 4 to 7, the DAC register row
along the south edge, and the routed wires of every clock net, coloured by layer, so
that the trunks from the clock unit at the centre of the south edge to the lane pins and
up the channel between lanes 3 and 4 show. The 307 cells of ECO 1 are marked in
magenta, above lane 3. The supply grid is left out.

## Status

**Release 1.2 is the hand-off.** It is release 1.1's lane and release 1.1's top with
ECO 1, the integrator preset (`SKEW_LOAD` at 0x016, `doc/interface.rst`), made on the
top's routed layout so that nothing that integration holds moves except the cells of the
change. Figures come from the ECO stage's run eco1-1 and the sign-off runs of record
release-1.2, which names its commit.

| Release | Commit | Contents | Record |
|---|---|---|---|
| 1.0 | 0e4bce1 | both levels signed off; hand-off models without arcs on the divided clocks | release-1.0 |
| 1.1 | 93a3dfb | release 1.0's layouts and the complete hand-off models | release-1.1 |
| 1.2 | see release-1.2 | release 1.1 with ECO 1 on the top | release-1.2 |

You rebuild release 1.1 alone from a checkout of commit 93a3dfb with `make signoff`. In
this checkout `make signoff` builds release 1.1's layouts first, exactly as there
(`rtl/` and the base flow are unchanged), and then ECO 1 on them.

- **`fpi_lane` is signed off**, unchanged since release 1.1: `SIGNOFF PASS fpi_lane`,
  28 checks passed, setup +3.2 ps at SS, hold +7.0 ps at FF, IR drop 0.20%, 6.95 mW,
  and `signoff run --release` gives the same verdict. Its scan shift simulation passes.
- **The ECO top (`signoff/peregrine_fpi_eco1.toml`) is not signed off.** Every check
  passes but one item of the equivalence check: against the resynthesized netlist it
  leaves the deframer's 32 CRC registers undecided, because the new synthesis
  re-associated their XOR trees and the check gives its solver 100 conflicts a point.
  The ECO does not touch those registers, and `make eco1-undecided` proves all 32 equal
  on the ECO layout with BDDs (`scripts/eco_cones.py`). The item stands in
  `signoff/pending` as a `tool:` row, so the verdict is `SIGNOFF OPEN` and the release
  run cannot pass. Setup +24.8 ps at SS, hold +10.8 ps (shift, FF), routing and the deck
  clean, IR drop 0.64%, 120.8 mW; the preset test passes on the patched RTL and on the
  ECO's netlists.
- **ECO 1:** 307 cells added (306 in the new cones of the integrator's 20 registers and
  one hold cell), 152 cells of old logic removed, none resized, no start cell moved, 660
  nets rerouted (eco1-1). Ports, pins, pin order, outline, placement and the clock tree
  equal release 1.1's, by the sign-off command's frozen check.
- **Own checks on the ECO layout:** flat timing of the routed hierarchy passes both
  modes at SS and FF (setup +3.1 ps at SS on the paths into the lanes' `clk_half` ports,
  hold +5.1 ps at FF) with every clock figure within its limit, scan shift through every
  chain, the four-state runs on the released and the patched RTL and on the ECO netlist,
  and utilization pass.
- **Hand-off views:** `make handoff` writes the lane's views and the ECO top's, and
  the views check passes on them (every model's arcs against its own layout, and the
  top on the lane models against flat timing of the ECO layout).
- **`make signoff`** from a clean checkout of commit ec5a265 (record release-1.2) gave
  `SIGNOFF PASS fpi_lane`, `SIGNOFF PASS peregrine_fpi` (release 1.1's top) and
  `SIGNOFF OPEN peregrine_fpi_eco1` (open: equiv), rebuilt the ECO layout equal to run
  eco1-1's byte for byte, and passed the own checks on it.
- **Release 1.1 (commit 93a3dfb) stays signed off** as record release-1.1 gives it:
  `SIGNOFF PASS` at both levels. `make signoff` still builds its layouts and signs its
  top off as `signoff/peregrine_fpi.toml`.
- **Release runs:** `signoff run --release` gives `SIGNOFF PASS fpi_lane` (28 checks)
  and `SIGNOFF FAIL peregrine_fpi_eco1` (30 passed; failed: equiv) on the ECO top, whose
  release bars take no open item.
- **Open:** the equivalence item above (`tool:`). Weaknesses that pass but are listed in
  record release-1.2: the ECO's load on `rst_half_sync_n` leaves +3.1 ps of flat setup
  into the lanes' `clk_half` ports, and its hold cell is of a kind the flow's list of
  cells not to use leaves out.

**RTL freeze** is declared at commit 8b1ac22. One change was made since, to
assertion-only code: the buffer's Gray-step assertions read a flop without reset and
fired at 4 ns in every random-initialization gate run of sign-off (lane-route-2); they
now also wait for the link in the present cycle. Synthesis removes that code. Release
1.2 changes the RTL only through `eco/rtl.patch`.

The table gives release 1.2: the lane's figures, which ECO 1 leaves as they were, and the
ECO top's. Runs named eco1-1 and release-1.2 are the ECO stage and the sign-off runs of
record release-1.2.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| DAC samples per core cycle | 8 | 8.00 | release-1.2 (sign-off, both levels) |
| Buffer read to DAC pins | at most 22 core cycles | 17 | release-1.2 (sign-off) |
| Lane size, TAPS | nearest 25,000 cells, TAPS 10 to 14 | 25,064 cells at TAPS 14 (19,475 with the flow's synthesis) | lane-synthesis-1 |
| Outline, lane | at most 4,925 um² (RTL freeze) | 4,899 um², 46.17 x 106.11 um | release-1.0 |
| Outline, top | at most 87,400 um², about 3:1, long side south | 86,964 um², 486.54 x 178.74 um (2.72:1), unchanged by the ECO | release-1.2 |
| Starting utilization, lane and top | 58% and 52% | 57.9% and 51.9% at the floorplan; 58.2% and 52.8% final | lane-route-5, top-route-3; release-1.2 |
| Channels between lanes | at most 12 um | 9.99 to 10.04 um | release-1.2 |
| SLVT share | at most 35% | 0.4% of all cells (lane 0.4%, top 1.1%) | release-1.2 |
| Setup at SS | 0 | lane +3.2 ps; top +24.8 ps (sign-off), +3.1 ps (flat) | release-1.2 |
| Hold | 0 | lane +7.0 ps; top +10.8 ps (sign-off); flat +5.1 ps (func FF), +7.7 ps (shift FF) | release-1.2 |
| Router violations | 0 | 0 lane, 0 top | release-1.2 |
| Timing exceptions among core, half, quarter | none | none | release-1.2 (sign-off exceptions check) |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 539.3, half 571.1, quarter 606.8 ps (with its SRAM read clocks); shift SS: core 561.4 ps | release-1.2 |
| Skew within a clock at lane flops | 100 ps | func SS: core 65.1, half 60.6 ps; quarter 28.2 ps at its flops, 79.5 ps (SS) and 75.2 ps (FF) with the SRAM read clocks; shift SS: core 88.6 ps | release-1.2 |
| Core against divided clocks at crossing pairs | 100 ps | core/half 58.9 ps (SS), 41.2 ps (FF); core/quarter −83.8 ps (SS), −65.1 ps (FF); half/quarter −73.8 ps (SS), −60.1 ps (FF) | release-1.2 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.20% (6.95 mW); top 0.64% (120.8 mW, each SRAM at its Liberty's 1.94 mW plus the limits' 3 mW) | release-1.2 |
| Coverage | 90% of lines and branches | 100% lines and branches, on the patched design too | release-1.2 (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | ECO top 29/30 and 19/20, lane 30/30 and 18/20 | release-1.2 (sign-off) |
| ECO 1: start cells moved | 0 | 0; 307 cells added, 152 removed, 0 resized, 660 nets rerouted | eco1-1, release-1.2 (sign-off frozen check) |

## Tools

The project needs the installed tools: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with pytest (`.ci/run` installs pytest if it is missing).

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's
tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
patched model's tests and `signoff run signoff/peregrine_fpi_eco1.toml --only
lock,design,bench` on the patched design of ECO 1, the lane flow through global
placement with its gates (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), `signoff run --early` on the placed lane and on
the top's netlist, and the floorplan and scan check, and ends with a count of passed
and failed steps.

| Target | What it does |
|---|---|
| `make bench`, `make bench-lane` | the testbench under the sign-off command |
| `make mutants`, `make mutants-lane` | mutant runs |
| `make cases` | test inputs in `tests/cases/` from the reference model |
| `make lane-place`, `make lane-cts`, `make lane-final` | the lane through placement, the clock tree, or to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage on the routed level, as the `eco` variant of its flow; the top's runs in shift mode, and `make signoff` runs it |
| `make lane-views` | the lane's LEF, and its Liberty for each corner in a session of its own |
| `make top-place`, `make top-cts`, `make top-final` | the top on the lane's views |
| `make eco1-source`, `make eco1-synth` | the frozen sources with `eco/*.patch` in `build/eco1/src`, and their synthesis with the top's settings |
| `make eco1` | ECO 1 on release 1.1's routed top: the changed cones, their repair, incremental routing and GDS |
| `make bench-eco1`, `make mutants-eco1`, `make model-test-eco1` | the testbench, mutants and coverage, and the model's tests on the patched design |
| `make signoff` | every level to GDS (release 1.1, then ECO 1), the sign-off command on the lane, the base top and the ECO top, and the own checks below on the ECO layout |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the lane and of the ECO top in `build/handoff/` |
| `make utilization` | utilization, channels and SLVT share of both final layouts |
| `make layout-picture` | the picture above, from the ECO top's final database, with the ECO's cells marked |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan and scan plan check |

The own checks that `make signoff` runs after the sign-off command are
`scripts/clock_figures.py --run` (flat timing of the hierarchy in both modes at SS and
FF, with insertion delay and skew at lane flops and at crossing pairs),
`scripts/utilization.tcl`, `scripts/scan_shift.py` at both levels and
`scripts/four_state.py` on the released and the patched RTL and on the final netlists,
each on the ECO top's layout. `doc/verification.rst` describes each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog of release 1.1: `lane/`, `top/`, `cells/` (wrappers around kit cells and synchronizers) |
| `eco/` | ECO 1 (release 1.2) as patches against `rtl/`, `model/` and `tb/` |
| `sim/` | behavioural model of the SRAM macro and its read probe |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level, modes func and shift |
| `flow/` | ORFS settings and the project's Tcl and Python hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | CI steps, `make signoff`, the floorplan and scan check, and the own timing, scan and four-state checks |
| `runs/` | table of runs and their records |
