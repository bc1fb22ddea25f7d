eco1-2: ECO 1 again, with the shared nets isolated and the unchanged endpoints timed
==================================================================================

``make eco1`` with the stage of commit 9208add, 8 threads, on the same start as run
eco1-1: release 1.1's routed top after its timing ECO stage
(``build/flow/peregrine_fpi/results/asap7/peregrine_fpi/eco/6_final.odb``, from release
1.1's clean build). The patches, the patched synthesis and the plan (306 cells, 20
endpoints) are eco1-1's. The stage ran twice in this build, the second time after the
list of barred cells moved out of ``eco1.tcl`` into a step of its own. Both runs gave the
same routing passes, the same database size and the same records.

What release 1.2 lost
---------------------

``scripts/eco1_compare.py`` on release 1.2's layout (run eco1-1, from the clean build of
record release-1.2) against its start, with each level's extraction, in sessions of one
mode and one corner::

   func   slow   setup       473       86.9       24.8        -63.2  u_lane_2/rst_half_n
   func   fast   hold        472       20.6       20.4         -7.4  u_skew_loop.q1_q[3]$_DFF_P_/D
   Endpoints below 100 ps at the start that lose more than 10 ps: 2
     func slow setup u_latency_buffer.u_read.underruns[13]$_SDFFE_PN0P_/D: 97.1 -> 35.1 ps
     func slow setup u_latency_buffer.u_read.underruns[14]$_SDFFE_PN0P_/D: 86.9 -> 24.8 ps
   eco1_compare: FAIL 2 unchanged endpoints lose more than 10 ps

The path report shows the cause at the first pin. Release 1.2 hung one new load, the
cone's first buffer, on the output of ``u_clock_reset.rst_half_sync_n`` and placed it in
the window 45 um away, so the register's output net went from 3.3 to 11.0 fF::

   start:  2    3.3   52.8   77.4 3264.1 ^ u_clock_reset.rst_half_sync_n$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   eco1-1: 3   11.0  143.8  119.7 3306.1 ^ u_clock_reset.rst_half_sync_n$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)

The register and the buffer behind it lost 62.7 ps together, on every path from the
reset register. The same list of the stage's own run (``eco1_cells.tcl`` on release
1.2's layout) fails on the delay cell that its hold repair placed::

   eco1_cells: HB4xp67_ASAP7_75t_R eco1 1
   eco1_cells: FAIL the stage placed 1 cells of DONT_USE_CELLS: {hold13266 (HB4xp67_ASAP7_75t_R)}

Fix
---

The edit step times each shared net's driver before the change. Of the 69 register
outputs that feed the new cones, one has less than 100 ps of setup slack through it,
``rst_half_sync_n`` (+6.9 ps in the step's own session, both corners loaded, placement
parasitics). Its new load now hangs on a buffer at the net's existing pin nearest to it::

   ECO1: _00269_ isolated from 1 new loads by eco1_isolate_0 at (221.10, 134.46), 45.0 um from their mean
   ECO1: 1 of 69 shared nets isolated

Eight fill cells next to that pin were taken out for the buffer, beside the 957 of the
window. The repairs read ``DONT_USE_CELLS``. The func-mode hold repair then put six BUFx2
cells on the new paths (three of them beside the isolation buffer), where eco1-1 had one
HB4xp67. The shift-mode repair added nothing.

Changed endpoints (ps), with placement parasitics and then the stage's extraction:

==============  ===========  ===========  ===================  ==============
Mode, corner    Check        Placed       After the repair     After routing
==============  ===========  ===========  ===================  ==============
func SS         setup        +308.3       +190.5               +176.4
func SS         hold         +128.0       +151.8               +161.5
func FF         setup        +607.4       +552.9               +544.1
func FF         hold         −30.8        +19.9                +37.2
shift SS        setup        +4,066.3     no repair            .
shift FF        hold         +65.5        no repair            .
==============  ===========  ===========  ===================  ==============

Detailed routing of 410 nets took 26.7 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 931.
   [INFO DRT-0199]   Number of violations = 223.
   [INFO DRT-0199]   Number of violations = 229.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   ECO1: against the start: 0 cells moved, 489 removed, 581 added

Unchanged endpoints
-------------------

The stage's comparison covers the 473 endpoints in the fan-out of the 97 nets whose loads
changed (the 69 shared register outputs, and the nets that lost the removed logic's
loads), except the 20 changed registers. After routing, with the stage's extraction
against the start's (``record/compare_routed.txt``)::

   mode   corner check endpoints  start WNS    ECO WNS worst change  endpoint of the worst change
   func   slow   setup       473       86.9       82.0        -52.6  u_ctrl_port.access_we$_DFFE_PP_/SI
   func   slow   hold        472       48.7       49.5        -11.3  u_skew_loop.delay1_q[10]$_DFF_P_/D
   func   fast   setup       473      332.6      333.7        -21.5  u_ctrl_port.access_we$_DFFE_PP_/SI
   func   fast   hold        472       20.6       20.4         -7.5  u_skew_loop.delay1_q[10]$_DFF_P_/D
   shift  slow   setup       473     1798.7     1799.0        -52.6  u_ctrl_port.access_we$_DFFE_PP_/SI
   shift  slow   hold        472       48.7       49.5        -11.3  u_skew_loop.delay1_q[10]$_DFF_P_/D
   shift  fast   setup       473     2239.5     2239.6        -22.9  u_regs.coef_we[2]$_SDFF_PN0_/D
   shift  fast   hold        472       20.6       20.4         -7.5  u_skew_loop.delay1_q[10]$_DFF_P_/D
   Endpoints below 100 ps at the start that lose more than 10 ps: 0

The largest losses are on endpoints with much slack: the scan input of
``u_ctrl_port.access_we`` keeps over 1.5 ns of setup, and ``delay1_q[10]`` over 100 ps
of hold. With placement parasitics after the repair the table was alike (func SS setup
67.5 to 62.7 ps worst, no endpoint over the rule).

Barred cells in the layout (``record/dont_use_cells.txt``)::

   eco1_cells: FILLERxp5_ASAP7_75t_L fill 5795
   eco1_cells: FILLERxp5_ASAP7_75t_R fill 4191
   eco1_cells: FILLERxp5_ASAP7_75t_SL fill 49
   eco1_cells: HB1xp67_ASAP7_75t_R start 2
   eco1_cells: SDFHx1_ASAP7_75t_L start 1493
   eco1_cells: SDFHx1_ASAP7_75t_SL start 1
   eco1_cells: no barred cell added by the stage

The scan flops are the scan stage's. The two HB1xp67 cells, ``load_slew8307`` and
``load_slew8309``, are in release 1.1's base layout from its detailed placement step on
(3_5_place_dp and every later database), where ``flow/scripts/place_repair.tcl`` runs
``repair_design`` in a step that does not read ``DONT_USE_CELLS``. Release 1.1's timing
ECO stage, which may place that cell by name for hold, placed none on the top::

   ECO: 0 HB1xp67_ASAP7_75t_R cells inserted for hold

The base flow is frozen, so both stay (``doc/plan.rst``, Release 1.3).

Sign-off and flat timing
------------------------

``signoff run signoff/peregrine_fpi_eco1.toml --only timing,equiv,frozen -j 6`` on this
layout (5 minutes)::

   PASS  frozen       7 of 7 items passed, 68 s
   PASS  slack        42 of 42 items passed, 70 s
   PASS  clocks       28 of 28 items passed, 174 s
   OPEN  equiv        5 of 6 items passed, 299 s
           error registers: 32 of 1610 registers' next states are undecided: u_latency_buffer.u_deframer.crc_q[0], ...
   figures: period_ns=0.88778 setup_slack_ns=0.03501 hold_slack_ns=0.010799 ...

The equivalence check leaves the same 32 CRC registers undecided as on release 1.2's
layout, and nothing else. The installed command (signoff 1.6d) now gives ABC 50,000
conflicts a point, where release 1.2's runs gave it 100, and ABC ends its script::

   yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; &w abc.rest.aig; &put; write_cex abc.cases'

A longer time-out (``patience``) therefore cannot decide them, and the ``tool:`` row
stays, with this run's figures. Flat timing of the routed hierarchy (``scripts/clock_figures.py
--run``, reports in ``build/flat_timing_eco1-2``) passes in both modes at SS and FF.

=======================================  ===========  ===========  ===========
Figure (ps)                              Release 1.1  Release 1.2  eco1-2
=======================================  ===========  ===========  ===========
Sign-off setup, top (func SS)            +35.0        +24.8        +35.0
Sign-off hold, top (shift FF)            +10.8        +10.8        +10.8
Flat setup (func SS)                     +37.0        +3.1         +35.6
Flat setup into the lanes' clk_half      +66.1        +3.1         +60.8
Flat hold (func FF)                      +5.1         +5.1         +5.1
Flat hold (shift FF)                     +7.7         +7.7         +7.7
=======================================  ===========  ===========  ===========

Release 1.1's and release 1.2's flat figures are from the same reports of this build
(``build/flat_timing``, ``build/flat_timing_eco1``), and their sign-off figures from
records release-1.1 and release-1.2. The worst flat setup path is inside a lane
(``u_gearbox.window[69]`` to ``scan_out[34]``) at release 1.1 and here. The paths into the
lanes' ``clk_half`` ports still start at ``rst_half_sync_n``, whose net now carries the
isolation buffer's pin and its short wire, and keep 5.3 ps less than at release 1.1.

Against the start, by the sign-off command's frozen check: ``cells_added`` 313 (306 of
the cones, the isolation buffer, six hold buffers), ``cells_removed`` 152,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 668.

The whole sign-off run on this layout (``signoff run signoff/peregrine_fpi_eco1.toml -j
4``, 100 minutes, with the bench of run bench-eco1-2)::

   PASS  gatesim      24 of 24 items passed, 3550 s
   PASS  ir           2 of 2 items passed, 3583 s
   PASS  mutants      2 of 2 items passed, 5002 s
   PASS  drc          3 of 3 items passed, 6010 s
   SIGNOFF OPEN peregrine_fpi_eco1 (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, faults

Power 120.8 mW, IR drop 0.64%, coverage 467 of 467 lines and 179 of 179 branches,
mutants 29 of 30 and 19 of 20 in control (survivors 4 and 106). ``make eco1-undecided``
on this layout::

   eco_cones: BDDs prove 32 equal and show 0 different; 0 left to ABC
   eco_cones: all 32 endpoints compared are equal

The four-state run on this layout's netlist (``scripts/four_state.py gates``) passes
(``FOUR STATE CHECK PASS``). The scan shift simulation of this layout, started in one
session and run to its end in the next (``scripts/scan_shift.py`` with the lane's
netlist, 40 chains, 904 shift cycles at 5.0 ns, 19 minutes), passes: every chain reads
``mismatches 0 unknowns 0``, ``SCAN SHIFT PASS``. ``make handoff
HANDOFF=build/handoff-eco1-2 HANDOFF_FLAT_REPORTS=build/flat_timing_eco1-2`` (16
minutes) writes both levels' views, one session a level, mode and corner; every model
reads back with an arc on each timed port, and the views check passes against this run's
flat timing::

   mode  corner figure                           flat ps  views ps views - flat
   func  SS     setup WNS                           35.6      35.0         -0.6
   func  SS     hold WNS                            20.9      35.6         14.7
   func  FF     hold WNS                             5.1      14.9          9.8  flat worst path inside u_lane_5, which the models leave out
   shift FF     hold WNS                             7.7      10.8          3.1  flat worst path inside u_lane_0, which the models leave out
   view_check: largest difference in hold across lane boundaries: +14.7 ps (func SS)
   view_check: PASS

The release run of commit 9e4ba4e, from a clean checkout with an empty build folder,
rebuilt this layout: its ``6_final.v``, ``6_final.def`` and ``6_1_fill.sdc`` are equal to
this run's byte for byte, its ``6_final.spef`` apart from the date line, its routing
passes gave the same counts, and the stage's records (added cells, isolation, shared
nets, both comparisons, barred cells) are equal.

.. image:: eco1-2.png

The ECO's 313 cells (magenta) stand above lane 3, and the isolation buffer with three
hold buffers stands at the reset register, east of them.

What failed on the way
----------------------

* The first edit step stopped with ``no network has been linked``: ``set_dont_use`` ran
  before ``read_db``. It now follows it.
* ``dbBox`` has no ``xCenter`` in the database's Tcl interface, which stopped the first
  isolation. Centres are taken from the box's corners.
* The first comparison stopped on two SIMPLE RVT FF libraries of different dates in the
  kit's folder. The libraries are now named by the dates of the kit's own lists.
