lane-1228-1: the lane of speed grade 1228, first full pass
=========================================================

``make lane-1228-final`` at commit dc652ac, 8 threads, from an empty build folder: the
lane (TAPS 14, release 1.3's RTL, frozen at 9ed6480) at a core period of 813.802 ps and
a half period of 1,627.604 ps, with the release's flow settings, port shares of 133 ps
and 443.892 ps, and release 1.3's outline, 46.170 x 106.110 um (run study-1228-1). The
whole flow took 24 minutes (detailed routing 14). Then ``make lane-1228-views`` wrote
the views from ``6_final.odb`` and ``6_final.spef``, one session a corner.

.. image:: lane-1228-1.png
   :width: 200

The flow's final picture (``final_all``), halved. North is up.

Flow
----

=========================================  ==================================================
Stage                                      Result
=========================================  ==================================================
Synthesis                                  19,475 cells, the release's netlist byte for byte
Floorplan                                  57.9% (``lane_outline.tcl``), 385 rows
Placement repair                           −46.8 ps on 30 endpoints to +0.24 ps
                                           (``br_out[6]`` first)
Port alignment after the tree              clk_half input registers from −40.2..−28.1 ps
                                           off their mean to −5.7..+17.5 ps, 18 buffers
Global routing                             0 overflow (M2 46.9%, M3 48.7% used),
                                           136,374 um; repair −9.0 ps on 7 endpoints to
                                           +2.1 ps, 28 hold endpoints to +10.0 ps
Detailed routing                           8,796, 2,150, 1,965, 133, 0 violations
=========================================  ==================================================

Sign-off
--------

``signoff run signoff/fpi_lane_1228.toml -j 4`` on this layout (33 minutes), before the
rows for the gate-level runs were added to ``signoff/pending``::

   PASS  lock, placement, size, structure, design, lvs, grid, routing, parasitics,
         electrical, slack, corners, exceptions, clocks, constrained, sdc, equiv, rtl,
         crossings, power, ir, drc
   OPEN  coverage     1 of 2 items passed (the vector run, listed)
   OPEN  bench        15 of 16 items passed (the vector run, listed)
   OPEN  mutants      0 of 1 items passed (the vector run, listed)
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=vectors,case=lanes,overflow,bank_swap,skew: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 mismatches), after: [17045.085 ns] vectors: MISMATCH bench: frame header at the overflow boundary (138 words free, frame of 128)
           fail final/test=vectors,case=lanes,overflow,bank_swap,skew: (the same)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for fpi_lane_1228: run once with --record, and commit it
   SIGNOFF FAIL fpi_lane_1228 (not signed off): 22 passed; failed: gatesim, record; open: bench, coverage, mutants

Every layout, timing, power and equivalence check passes. What fails is the bench's
vector run with the ``overflow`` case, at RTL and on both netlists, which stops on the
bench's own fault at this period (run bench-1228-1), and the figures row, which a run
with ``--record`` writes. The gate-level misses are now listed in ``signoff/pending``.

A second whole run on the same layout, with those rows and ``--record`` (``signoff run
signoff/fpi_lane_1228.toml -j 2 --record --out build/signoff/fpi_lane_1228-record``, 47
minutes beside other runs), wrote the lane's row of ``runs/signoff.csv`` and ends::

   OPEN  mutants      0 of 1 items passed, 2668 s
   PASS  drc          3 of 3 items passed, 2756 s
   OPEN  gatesim      22 of 24 items passed, 2807 s
   SIGNOFF OPEN fpi_lane_1228 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, ...

So every check of the grade's lane passes but those that run the bench's vector case
``overflow``, which stand open as listed items.

=========================================  ==================================================
Figure                                     Value
=========================================  ==================================================
Setup at SS (func)                         +4.1 ps, ``u_branch.branch[1]`` to ``br_out[1]``
                                           (port share 133 ps); internal +11.1 ps,
                                           ``bank_sel_q`` to ``u_branch.tree1_q[248]``
Setup at TT, FF (func)                     +38.7 ps, +57.2 ps
Hold at FF                                 +2.2 ps, ``scan_in[0]`` to ``u_bank0.coefs[33]``
                                           ``SI`` (both modes)
Hold at SS, TT                             +4.9 ps, +3.4 ps, ``rst_half_n`` to
                                           ``rst_half_q_n``
Shift setup at SS                          +2,290 ps
Clock arrival at SS (core, half)           177.5 ps, 181.9 ps (FF 107.9, 116.8 ps)
Skew at the flops                          50.0 ps
Port registers against their mean, SS      core 36.8 ps (limit 40.7), half 15.4 ps
                                           (limit 81.4)
Clock slew                                 32.9 ps at TT (limit 60)
Power                                      7.55 mW (workload, SS), leakage 0.16 mW
Static IR drop                             VDD 0.27%, VSS 0.24% (limit 2.0%)
Router and deck violations                 0, 0
Utilization, SLVT share                    58.4% final, 0.6% (120 of 19,051 cells), by
                                           ``make utilization``
=========================================  ==================================================

Against release 1.3's lane (setup +3.2 ps, hold +7.0 ps) the grade's lane keeps its
setup on the output port at the same 133 ps share, and its hold at FF is 4.8 ps less. The lane's own checks on this layout: ``make check-floorplan-lane-1228``
passed (24 passed, 0 failed), the scan shift simulation of the routed netlist
(``scripts/scan_shift.py build/signoff/fpi_lane_1228/layout/final.v``) ended ``SCAN SHIFT
PASS``, and the four-state run of the patched RTL at the grade's
clocks passed (``FOUR STATE CHECK PASS``, 3,810 core cycles counted against 3,810.7).
