signoff-1228-3: speed grade 1228 on ECO 2's sources
===================================================

The sign-off command on the grade's lane (``signoff/fpi_lane_1228.toml``, ``--record``)
and top (``signoff/peregrine_fpi_1228.toml``, layout of top-1228-3, ``--record``) with 3
and 4 jobs, then the own checks that ``make signoff-1228`` runs after them, step by step
by hand, at commit 35f83a2 in a build folder that started empty. It is not a release
run.

Verdicts
--------

The lane, on the rebuilt layout of lane-1228-2 with release 1.4's top and bench around
it::

   SIGNOFF PASS fpi_lane_1228: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's first run (``build/signoff/peregrine_fpi_1228``) passed every check but one,
and that one only because its ``signoff/pending`` row had nothing left to fail under::

   FAIL  ir           2 of 3 items passed, 2208 s
           fail pending/drop/VSS: nothing fails under the pending row peregrine_fpi_1228:ir:drop/VSS: remove the row
   SIGNOFF FAIL peregrine_fpi_1228 (not signed off): 28 passed; failed: ir

The static IR drop of this layout is 0.75% (4.70 mV) against the top's 1.0% share;
top-1228-2 read 1.12% on VSS at a ``BUFx24`` clock buffer at the north end of the channel
between lanes 1 and 2. The row was removed, with that of the shift-mode skew (below), and
the top signed off again (``build/signoff/peregrine_fpi_1228-2``)::

   SIGNOFF PASS peregrine_fpi_1228: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==============  ==============
Figure                                  top-1228-2      top-1228-3
======================================  ==============  ==============
Top setup, func SS (ps)                 +33.5           +33.7 (``scan_out[34]``), +47.4 on registers
Top setup, func FF (ps)                 +175.3          +178.2
Top hold, FF (ps)                       +15.6           +10.9 (``pcs_data[14]``)
Top hold, SS (ps)                       +33.9           +32.1
Top IR drop                             1.12% (VSS)     0.75%
Top power (mW)                          126.7           126.9
Lane setup SS / hold FF (ps)            +3.7 / +2.3     +3.7 / +2.3
Mutants, top and lane                   29/30, 19/20;   29/30, 19/20;
                                        30/30, 18/20    30/30, 18/20
Coverage                                100%            100% (top 486 lines, 182 branches)
Gate-level runs                         24 of 24        24 of 24 at both levels
======================================  ==============  ==============

Own checks
----------

========================================  ======================================================
Check                                     Result
========================================  ======================================================
Flat timing and clock figures             ``clock_figures: PASS`` (``build/flat_timing_1228``)
Scan shift, lane and top                  ``SCAN SHIFT PASS`` at both levels
Four-state, patched RTL and netlists      ``FOUR STATE CHECK PASS`` (RTL at the grade's clocks,
                                          final netlists of both levels)
Floorplan and scan plan                   24 passed, 0 failed at each level
Utilization                               lane 58.4%, top 52.7%, channels 9.99 to 10.04 um,
                                          SLVT 0.6%: ``utilization: PASS``
Hand-off views (``make handoff-1228``)    ``view_check: PASS``
========================================  ======================================================

Flat timing::

   func  SS  setup WNS     10.3 ps TNS         0.0 ps  hold WNS     19.4 ps TNS         0.0 ps  lane half ports setup 87.3 hold 88.3 ps
   func  SS  clk_core    at lane flops                       9672 pins  insertion   534.9 ps (limit 595)  skew   62.8 ps (limit 100)
   func  FF  setup WNS    177.3 ps TNS         0.0 ps  hold WNS      6.6 ps TNS         0.0 ps  lane half ports setup 391.1 hold 20.8 ps
   shift SS  clk_core    at lane flops                      13424 pins  insertion   565.3 ps (limit 595)  skew   94.7 ps (limit 100)
   clock_figures: PASS

Every lane's worst half-to-core path at func SS (``half_core_lanes.tsv``) lies between
+15.6 ps (lane 4) and +24.1 ps (lane 6). The shift-mode skew at lane flops, 100.3 ps on
top-1228-2, is 94.7 ps here: this top's trunk reaches the lanes within about 8 ps of one
another (earliest lane flop 470.6 to 478.9 ps in shift mode), so the row that listed it
was removed.
