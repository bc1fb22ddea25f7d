lane-1228-2: the grade's lane with a half-to-core margin in its repair
=====================================================================

Flat timing of the grade's first pass (flat-1228-1) missed setup by 8.6 ps (TNS −31.7)
on five paths inside lane 1, from the trim tap registers on ``clk_half`` to the trim
products on ``clk_core``, which the lane alone timed at +68.7 ps. The clock arrivals
of that session (``clock_arrivals.tsv``) against the lane's own give the share of the
top's trees on the worst path, the late half arrival at the tap register less the
early core arrival at the product register, beyond the lane's own trees:

=====  ======================  ======================  ==========
Lane   Half, late (ps)         Core, early (ps)        Lost (ps)
=====  ======================  ======================  ==========
0      562.4                   449.6                   76.1
1      565.1                   451.3                   77.2
2      565.2                   454.2                   74.2
3      564.5                   454.4                   73.4
4      543.1                   455.6                   50.8
5      543.8                   456.3                   50.8
6      540.4                   450.6                   53.2
7      538.5                   449.1                   52.8
=====  ======================  ======================  ==========

The two trees part at the divider and run about 480 ps each to the lanes, so the 5%
derate takes both whole, and the half tree reaches lanes 0 to 3 about 22 ps later than
lanes 4 to 7. The lane's repair saw only its own trees (207 ps of half tree to the tap
register, with two port alignment buffers, and 170 ps of core tree).

.. image:: lane-1228-2.png
   :width: 200

The flow's final picture of the rebuilt lane (``final_all``), halved. North is up.

Fix
---

The grade's lane repair reads ``flow/fpi_lane_1228/repair.sdc`` after the tree
(``PROJECT_SDC``): the sign-off constraints with an inter-clock setup uncertainty of
115 ps from ``clk_half`` to ``clk_core``, the core clock's 25 ps and a margin of 90 ps
(``LANE_HALF_CORE_MARGIN``), which covers the 77.2 ps that lane 1 lost with 12.8 ps to
spare. The flow writes it into each later stage's SDC, so global routing's repair keeps
it. Sign-off, the lane's views and the top read ``constraints/fpi_lane.sdc`` without it;
the constraint source of both grades is unchanged.

``make lane-1228-final`` at commit ac42ca7 (8 threads) in a build folder of its own,
then ``make lane-1228-views``. The checkout's new file dates made the flow start again
from synthesis; the netlist, floorplan, placement and ``4_cts.odb`` came out byte for
byte as lane-1228-1's. At the tree stage no half-to-core path was within the margin on
placement parasitics, so its repair was lane-1228-1's (6 endpoints from −6.2 ps to
+4.0 ps, 3 buffers). Global routing's repair found 14 endpoints below the margin where
lane-1228-1 had 7, and mended them::

   lane-1228-1   [INFO RSZ-0094] Found 7 endpoints with setup violations.
                 [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   lane-1228-2   [INFO RSZ-0094] Found 14 endpoints with setup violations.
                 [INFO RSZ-0040] Inserted 2 buffers.
                 [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
       final |       0 |       7 |        2 |      0 |     0 |    +0.0% |    2.136 | ... | rst_half_q_n$_DFF_P_/D

Detailed routing ended with 0 violations (147, 7, 0 in its last rounds) and 0 antenna
violations. From the tree on the flow took 23 minutes. The lane has 17,374 instances
in its netlist, 2 more than lane-1228-1. The trim tap registers stay ``SDFHx1``: the
repair swapped thresholds and buffered the gates behind them instead.

Result
------

Routed, with sign-off's constraints (``openroad`` on ``6_final.odb`` and ``6_final.spef``
at SS):

==========================================  ================  ================
Path                                        lane-1228-1       lane-1228-2
==========================================  ================  ================
Trim taps into the trim products            +68.7             +92.6
Coefficient banks (half) into the products  +122.0            +124.8
Worst setup, SS (sign-off)                  +4.1 (br_out[1])  +3.7 (br_out[1])
Worst hold, FF (sign-off)                   +2.2              +2.3
==========================================  ================  ================

The lane's latency views hardly moved (``clk_core`` 137.0 ps and ``clk_half`` 166.1 ps
at SS, against 137.4 and 167.2). Flat timing of the rebuilt hierarchy (record
flat-1228-2) gives each lane's worst half-to-core path.

Sign-off
--------

``make signoff-1228`` at commit 1df8014 with ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=4``, on
this layout (record signoff-1228-2), ran ``signoff run signoff/fpi_lane_1228.toml -j 4
--record`` in 39 minutes beside the top's sign-off and CI::

   PASS  lock, placement, size, structure, design, equiv, lvs, parasitics, electrical,
         slack, corners, crossings, grid, exceptions, clocks, constrained, sdc, routing,
         rtl, coverage, bench, drc, power, ir, gatesim, mutants, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpi_lane_1228: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=========================================  ====================  ====================
Figure                                     lane-1228-1           lane-1228-2
=========================================  ====================  ====================
Setup, func SS / TT / FF                   +4.1 / . / +57.2 ps   +3.7 / +38.7 / +57.0
Hold, func SS / TT / FF                    +4.9 / . / +2.2 ps    +5.3 / +3.3 / +2.3
Bench runs                                 15 of 16              16 of 16
Coverage, lines and branches               not judged            100%, 100%
Mutants, all and control                   not judged            30 of 30, 18 of 20
Gate-level runs                            22 of 24              24 of 24
Power, IR drop                             7.55 mW, 0.27%        7.55 mW, 0.27%
Cell area                                  .                     2,672.5 um²
=========================================  ====================  ====================

The two control survivors (101 and 103, ``rst_half_q_n`` stuck at 1) are release 1.3's,
which ``doc/verification.rst`` lists. The thinnest margin is still the lane's output
port ``br_out[1]`` against its 133 ps share, +3.7 ps at SS.

The release bars on the same layout (``signoff run signoff/fpi_lane_1228.toml --release
-j 3 --out build/signoff-release/fpi_lane_1228``, 18:09 to 18:48 UTC beside the top's
ECO stage) end ``SIGNOFF PASS fpi_lane_1228: 28 passed``, with the record check's 18
figures within 2% of the rows that the run above wrote.
