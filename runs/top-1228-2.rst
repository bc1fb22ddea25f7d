top-1228-2: the grade's top on the rebuilt lane, with its timing ECO stage
=========================================================================

``make top-1228-final`` at commit ac42ca7 (8 threads) in a build folder of its own, on
the views of the rebuilt lane (run lane-1228-2) and the patched sources of ``make
eco1-source``, then the grade's timing ECO stage (``make top-1228-eco-layout``, 4
threads) at commit e404361. The top's flow settings, scripts and outline are
top-1228-1's; only the lane's timing views changed.

.. image:: top-1228-2.png

The routed top after the ECO stage (``make layout-picture
PICTURE_ODB=build/flow/peregrine_fpi_1228/results/asap7/peregrine_fpi/eco/6_final.odb``,
with the stage's 34 added cells and its resized driver marked, from ``eco_record/added.txt``
and ``resized.txt``; the ring is the picture script's outline around the marked cells,
which here lie far apart).

Base layout
-----------

The top's synthesis gave the netlist of top-1228-1 byte for byte. Global routing ended
with 0 overflow (M2 13.5%, M4 12.8%, M6 13.1% used, 414,155 um), and detailed routing
with 0 violations (4,982, 772, 482, 7, 3, 3, 0). The whole flow took 44 minutes
(detailed routing 24). Sign-off's timing of this base layout (``signoff run ... --only
timing``, on a copy of the configuration that named it) gave::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_gearbox.window[80]$_DFF_P_/SE 0.3248 ns (at most 0.32), ...
   FAIL  slack        41 of 42 items passed
           fail hold/shift/FF: -0.002589 ns (at least 0), dac_skew_err[2] to u_skew_loop.skew_err[2]$_DFF_P_/D; 2 of 6262 endpoints miss
   figures: setup_slack_ns=0.034364 hold_slack_ns=-0.002589

So the base has +34.4 ps of setup at SS (top-1228-1: +10.7 ps), the skew-error inputs
again short of hold (func FF +0.3 ps, shift FF −2.6 ps), and a new slew miss: the scan
enable's leaf net ``net7312``, driven by a ``BUFx3_ASAP7_75t_L``, reaches 49 gearbox
flops and arrives at seven of them at up to 324.8 ps against the 320 ps limit.

ECO stage
---------

The stage (``flow/peregrine_fpi_1228/eco.mk``, ``eco_modes.tcl``; record
top-1228-eco-1 for its design) repairs hold in four sessions, func FF, func SS, shift
FF and shift SS, with a margin of 16 ps, and routes the changes once. It took three
runs on this base to mend the slew:

1. ``repair_design`` with a 5% margin in the func SS session found 7 slew violations on
   placement estimates and buffered 7 nets, none of them ``net7312``. Sign-off of that
   layout failed again on the same 7 pins at 324.8 ps.
2. The func SS session then read the routed extraction first, listed the pins over 95%
   of the 320 ps limit (the lanes' and SRAMs' pins aside, whose views set no limit), and
   sized up the buffer that drives each such net until the net met it: ``BUFx4f`` in
   place of the ``BUFx3`` gave 270.5 ps. But the stage rerouted only nets whose pins had
   changed or whose cells had moved, so the resized driver kept its old wire, and
   sign-off found the net open::

      FAIL  parasitics   0 of 3 items passed
              fail SS: 1 of 20175 loaded nets have no or partial parasitics (unrouted or open?): net7312
      FAIL  lvs          6 of 7 items passed
              fail opens: 1 of 20193 nets open: net7312 (place7324/Y on M1 at 286.236 124.974 um does not reach u_gearbox.slice_q[16]$_DFF_P_/SE)

3. The stage now reroutes the nets of every resized cell whose pins have other shapes,
   and tries a faster threshold of the same drive first, which keeps the cell's outline,
   pins and wires::

      ECO: 31 pins over 304.0 ps of slew, on 1 nets
      ECO: place7324 on net7312: BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, worst slew 324.8 to 292.5 ps

The sessions of the third run found, on the base's extraction with estimates for changed
nets:

=========  =========================  ============================  ==================
Session    Hold before (worst)        Cells                         Nets to route
=========  =========================  ============================  ==================
func FF    −3.3 ps (13 skew-error     23 ``BUFx2_ASAP7_75t_R``      46
           endpoints under 16 ps)
func SS    +34.0 ps                   the driver above, to SLVT     0
shift FF   −1.6 ps                    11 ``BUFx2_ASAP7_75t_R``      22
shift SS   +34.0 ps                   none                          0
=========  =========================  ============================  ==================

Against the base: 34 cells added, 1 resized, 0 removed, 0 moved, and no added or resized
cell is barred by ``DONT_USE_CELLS``. The route step rerouted 58 nets, detailed routing
ended with 0 violations and no antenna violation. The stage took 36 minutes, 30 of them
in routing (19:06 to 19:42 UTC, commit beba7f6).

The stage's checks on the final layout and its extraction:

================================  =============  =============
Figure (ps)                       func FF        shift FF
================================  =============  =============
Worst hold                        +16.1          +16.1
Hold from ``dac_skew_err``        +22.4          +17.3
Setup from ``dac_skew_err``       +1,257.2       +2,816.9
Setup into ``u_skew_loop``        +275.7         +2,528.2
Setup from ``u_skew_loop``        +308.1         +2,437.0
================================  =============  =============

At func FF the hold buffers took 0.3 ps from the setup of the skew-error inputs (1,257.5
to 1,257.2 ps), and the skew loop's own paths moved by less than 0.5 ps.

Sign-off
--------

``signoff run signoff/peregrine_fpi_1228.toml -j 4 --record`` on the third ECO layout,
from 19:42:38 UTC (record signoff-1228-2)::

   PASS  lock, size, structure, design, equiv, grid, lvs, crossings, placement, macros,
         electrical, parasitics, slack, corners, coverage, power, clocks, exceptions,
         constrained, sdc, bench, routing, gatesim
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.1163 % (at most 1), 7.03 mV at clkbuf_0_clk_core_north_2_0_clk (110.376, 120.42)
   PASS  ir (VDD), routing, gatesim, rtl, mutants, drc, levels, goals
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL peregrine_fpi_1228 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

It took 61 minutes. Power 126.7 mW; mutants 29 of 30 and 19 of 20 (survivors 4 and 106,
release 1.3's); lines and branches 100%.

================================  =====================  ==================================
Figure                            top-1228-1             top-1228-2 (ECO layout)
================================  =====================  ==================================
Setup, func SS / TT / FF          +10.7 / +168.3 /       +33.5 / +140.5 / +175.3 ps
                                  +197.5 ps
Setup, shift SS                   +1,296 ps              +1,316.9 ps
Hold, func SS / TT / FF           +25.0 / +7.6 / −1.7    +33.9 / +24.5 / +15.6 ps
Hold, shift SS / TT / FF          +3.8 / −4.2 / −10.0    +32.5 / +24.5 / +15.6 ps
Slew at SS                        pass                   pass (base: 7 pins at 324.8 ps)
Static IR drop, VDD / VSS         0.51% / 0.45%          0.52% / 1.12% (limit 1.0%)
Bench runs, gate-level runs       16 of 17, 22 of 24     17 of 17, 24 of 24
================================  =====================  ==================================

The worst setup path is the read select into the gearbox (``u_read.read_select[3]`` to
``u_gearbox.slice_q[36]``, +33.5 ps), and the worst hold a PCS input
(``pcs_data[22]`` to ``u_pcs_input.word_data[22]``, +15.6 ps at FF in both modes); no
skew-error input is among the 25 worst hold paths at FF.

The VSS drop of 1.12% is new. Its worst point is the ``BUFx24_ASAP7_75t_L`` root buffer
of a branch of the core tree (``clkbuf_0_clk_core_north_2_0_clk``) that the rebuilt top
placed at the north end of the 10 um channel between lanes 1 and 2, on a short row at the
lane row's edge, where the first pass had no such buffer. The lane's own drop is 0.27%,
so the two levels together stay at 1.39% of the 3% per rail, but the top's share is 1.0%.
Moving that buffer off the row end, or a supply strap into the channel's north end, is
the fix; neither was tried in this session. The miss stands in ``signoff/pending``.
