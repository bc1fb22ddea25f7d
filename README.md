# Peregrine-FPI

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It checks framed 12-bit samples from the optical PCS, holds them in a 1.82 us
latency buffer of twelve two-clock SRAMs, and interpolates them by two into eight
14-bit samples per 1.1264 GHz core cycle (9.0112 GS/s) for an RF DAC built as two
interleaved phases. A skew loop trims the second phase from the DAC's skew-error word.
It is built in ASAP7 as one top level, `peregrine_fpi`, holding eight copies of the
hardened lane partition `fpi_lane`.

![Top level after routing](runs/top-route-2.png)

The routed top (run top-route-2): eight lanes west to east, the SRAM row in the top
strip, the DAC register row and the three clock trunks in the south strip, the PCS
input at the east end. Its clock trees are pictured in `runs/top-route-2-clocks.png`
and the routed lane in `runs/lane-route-3.png`.

## Status

The lane partition `fpi_lane` **is signed off**: run lane-route-5 (layout of commit
6fc26fc, sign-off of commit a6aecf5) gives `SIGNOFF PASS fpi_lane` with 27 checks
passed (setup +4.7 ps, hold +5.3 ps, recorded in `runs/signoff.csv`). The top
`peregrine_fpi` is **not signed off**: its last recorded run is top-route-2 (commits
cda4af3 and 2f77d3e), with the open items below; it is being rebuilt from its
floorplan on lane-route-5's views. Flat timing of the routed hierarchy passes at SS in
func mode (run flat-2). Figures below name their runs in `runs/`. Open items stand in
`signoff/pending`.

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
| Setup at SS, lane | 0 | +5.1 ps (output budget +6.0 ps); trial −2.8 ps on one endpoint | lane-route-3, lane-route-4 |
| Hold, lane | 0 | −2.6 ps at SS, −3.6 ps at TT, −2.0 ps at FF (func and shift), 18 to 25 half input registers; trial −2.8 ps at TT on 8 | lane-route-3, lane-route-4 |
| Setup at SS, top | 0 | +11.7 ps | top-route-2 |
| Hold, top | 0 | −8.6 ps at FF (func, `dac_skew_err`), −86.2 ps at SS (shift, `scan_en` into the gearbox) | top-route-2 |
| Router violations | 0 | 0 lane, 0 top | lane-route-3, top-route-2 |
| Timing exceptions among core, half, quarter | none | none | lane-route-3, top-route-2 (sign-off exceptions check) |
| Skew within a clock at lane flops | 100 ps | func SS: core 60.0 ps, half 56.7 ps, quarter 33.1 ps at its flops but 110.7 ps with the SRAM read clocks; shift SS: core 91.7 ps | flat-2 |
| Insertion delay at lane flops | core 595 ps, half and quarter 714 ps | func SS: core 546.0 ps, half 587.2 ps, quarter 665.0 ps (with the SRAM read clocks); shift SS: core 576.4 ps | flat-2 |
| Core against divided clocks at crossing pairs | 100 ps | func SS: core/half 69.0 ps, core/quarter 142.2 ps, half/quarter −113.1 ps (both at an SRAM read clock); all within 100 ps at FF | flat-2 |
| Static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane passes (sign-off, 6.88 mW at SS); top 0.62% (sign-off, static, 119.8 mW with lanes and SRAMs as their views state) | lane-route-3, top-route-2 |
| Coverage | 90% of lines and branches | 100% lines and branches (sign-off); passes in CI | lane-route-3, ci-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, lane 30/30 and 19/20 | bench-1 |

Open:
- Lane: 18 to 25 half input registers a few ps short of hold (lane-route-3). The
  lane's 133 ps share leaves these paths about 17 ps between setup and hold at SS,
  after 40 ps of setup uncertainty, the setup and hold times and OCV on the reference
  register's and the port register's clock trees. The scripted half tree
  (`lane_clock_tree.tcl`, about 185 ps instead of 260 at SS), the 40 ps hold credit and
  the port hold step (`port_hold.tcl`) took the miss from 88 ps to 3.6 ps; the trial
  lane-route-4 leaves 2.8 ps and one setup endpoint at −2.8 ps. Earlier attempts: the
  flow's hold repair, port alignment alone (lane-route-2) and the ECO stage.
- Lane: a clean run at the present flow (`make lane-final`), which lane-route-4 only
  approximates, then the lane's views and the top on them again; the top's LEF check
  fails until the top is floorplanned on the lane's final LEF.
- Top: `scan_en` hold in shift (−86.2 ps) through a tree repeater that the leaf step
  moved, `dac_skew_err` hold at TT and FF (−8.6 ps), the `dac_sync` register's port skew
  (86.7 ps against 44.4), 17 `clk_pcs` clock pins' slew (70.1 ps against 60) and 3 pins'
  slew at SS. The SRAM read clocks at the far end of the row come about 100 ps after the
  quarter flops (flat-2); the SRAM clock balance of commit 622f6c2 brought all 24 SRAM
  clock pins within −47 to +27 ps of their clocks' means at the clock-tree stage, and is
  not routed yet.
- Top power rose from 64.6 mW (top-route-1) to 119.8 mW (top-route-2), in the SRAMs'
  share of the macro power; not explained yet.
- The ECO stage (`make lane-eco`, `flow/scripts/eco.tcl`) ran to GDS on lane-route-1
  and closed nothing; on lane-route-2 it stopped after routing on unrouted nets, which
  it now names. It is not part of `make signoff`.
- The own checks on the final netlists of lane-route-3 and top-route-2: both scan shift
  runs (lane 4 chains, top 40 chains) and the four-state gate run pass. The flat timing
  and clock figures (flat-2) fail on the items above.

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
