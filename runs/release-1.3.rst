release-1.3: ECO 1 made again, from a clean checkout, and the release runs
=========================================================================

Release 1.3 is commit 810c3be: release 1.1's lane, and release 1.1's top with ECO 1 (the
integrator preset, ``SKEW_LOAD``) made again by the ECO stage of commit 9208add, which
isolates the shared net that the paths call for, compares the unchanged endpoints with
the start and applies ``DONT_USE_CELLS`` in every repair (run eco1-2). Commits after
9208add up to 810c3be change records, documents, the pending row's text
(``signoff/pending``), and the integrator probe and reset cases of the preset test
(``eco/tb.patch``, ``tb/preset_probe_tb.sv``, ``scripts/preset_probe.sh``), which
``make signoff`` runs. This record gives one ``make signoff`` from a clean checkout of
810c3be with an empty build folder, and ``signoff run --release`` on the lane and on the
ECO top, on the layouts that it built.

How it was run
--------------

A clone of 810c3be in a new folder under ``/var/cache``, with ``build/`` a link to a new,
empty folder there (``DEVELOPERS.md``), on this machine's 15 cores, the flow's thread
counts as committed (8 for the layouts and ECO 1, 4 for the timing ECO stage)::

   SIGNOFF_JOBS=4 make signoff

``scripts/source_dates.py`` found no recorded dates (``0 files keep their recorded dates,
237 new or changed``), so every stage ran. Beside it, once the lane's sign-off and the
ECO layout had their verdicts::

   signoff run signoff/fpi_lane.toml --release -j 3 --out build/signoff-release/fpi_lane
   signoff run signoff/peregrine_fpi_eco1.toml --release -j 5 --out build/signoff-release/peregrine_fpi_eco1

The second ran with 5 jobs rather than the 3 of ``DEVELOPERS.md``, to end sooner; the
jobs count sets how many checks run at once and changes no check.

Layouts
-------

``make signoff`` started at 23:45 UTC (2026-12-26). Its layout steps:

=======================  ==============  ==============================================
Step                     Ended (UTC)     Against the recorded layouts
=======================  ==============  ==============================================
``lane_layout``          00:40    equal to release 1.1's clean build
``lane_views``           00:42
``top_layout``           02:18           equal to release 1.1's clean build
``top_eco``              03:21           equal to release 1.1's clean build
``eco1_layout``          04:14    equal to run eco1-2's
=======================  ==============  ==============================================

"Equal" means: ``6_final.v``, ``6_final.def``, ``6_1_fill.sdc`` and ``6_final.sdc`` equal
byte for byte, ``6_final.spef`` equal apart from its ``*DATE`` line, and the GDS of the
same size (its stream carries dates). For ECO 1, the stage's records
(``record/*.txt``: added and removed cells, isolation, shared nets, both comparisons,
barred cells, rerouted nets) are equal to run eco1-2's too, and detailed routing gave the
same violation counts::

   ECO1: _00269_ isolated from 1 new loads by eco1_isolate_0 at (221.10, 134.46), 45.0 um from their mean
   ECO1: 1 of 69 shared nets isolated
   ECO1: 410 nets to route
   [INFO DRT-0199]   Number of violations = 931.
   [INFO DRT-0199]   Number of violations = 223.
   [INFO DRT-0199]   Number of violations = 229.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   ECO1: against the start: 0 cells moved, 489 removed, 581 added

The stage's own checks in this run::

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

   # master origin count   (record/dont_use_cells.txt)
   FILLERxp5_ASAP7_75t_L fill 5795
   FILLERxp5_ASAP7_75t_R fill 4191
   FILLERxp5_ASAP7_75t_SL fill 49
   HB1xp67_ASAP7_75t_R start 2
   SDFHx1_ASAP7_75t_L start 1493
   SDFHx1_ASAP7_75t_SL start 1

The comparison (after routing, with the stage's extraction against the start's) finds no
unchanged endpoint below 100 ps at the start that loses more than 10 ps, and the stage
added no cell that ``DONT_USE_CELLS`` names. The fill and scan flops are the flow's own;
the two HB1xp67 cells come from release 1.1's base flow (run eco1-2, ``doc/plan.rst``).

Verdicts
--------

=====================================  =================================================================
Step or run                            Result (time, end UTC)
=====================================  =================================================================
``lane_signoff``                       ``SIGNOFF PASS fpi_lane``: 28 passed, lock among them
                                       (38 minutes, 01:20)
``scan_lane``                          ``SCAN SHIFT PASS`` (01:22)
``four_state_rtl``, ``_eco1``          ``FOUR STATE CHECK PASS`` on both RTLs (00:42)
``preset_probe``                       ``preset_probe: PASS`` (10 minutes, 00:52)
``top_signoff`` (release 1.1's top)    ``SIGNOFF PASS peregrine_fpi``: 30 passed (96 minutes, 05:50)
``eco1_signoff``                       ``SIGNOFF OPEN peregrine_fpi_eco1``: 30 passed; open: equiv
                                       (144 minutes, 06:39)
``eco1_undecided``                     pass: ``BDDs prove 32 equal and show 0 different``, the 32 CRC
                                       registers equal on this layout (06:39)
own checks on the ECO layout           ``four_state_gates``: ``FOUR STATE CHECK PASS`` (06:43);
                                       ``flat_timing``: ``clock_figures: PASS`` (06:52);
                                       ``utilization``: pass (06:52); ``scan_top``:
                                       ``SCAN SHIFT PASS`` (06:58); ``handoff``:
                                       ``view_check: PASS`` (07:10)
``--release`` on ``fpi_lane``          ``SIGNOFF PASS fpi_lane``: 28 passed, lock among them
                                       (49 minutes, 02:09)
``--release`` on the ECO top           ``SIGNOFF FAIL peregrine_fpi_eco1``: 30 passed; failed: equiv
                                       (the release bars take no open item), 107 minutes, 06:02
``make signoff`` in all                ``signoff: 19 passed, 0 failed``, exit 0, 23:45 to 07:10
                                       (7 hours 25 minutes)
=====================================  =================================================================

The ECO top's one failed item under ``--release`` is the equivalence check's, which
``signoff/pending`` lists as a ``tool:`` row::

   ERROR equiv        5 of 6 items passed, 3704 s
           error registers: 32 of 1610 registers' next states are undecided: u_latency_buffer.u_deframer.crc_q[0], u_latency_buffer.u_deframer.crc_q[10], ... [open: tool: ...]
   SIGNOFF FAIL peregrine_fpi_eco1 (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, faults

The same 32 registers, and no other, as in runs eco1-1 and eco1-2.

``make signoff``'s last two steps, the ECO top's scan shift simulation and ``make
handoff`` with its views check, ran to the end in this run and passed, as on run
eco1-2's layout.

Figures
-------

From the release runs (``report.json`` of each):

=====================================  ====================  ==============================
Figure                                 ``fpi_lane``          ECO top
=====================================  ====================  ==============================
Setup slack, SS                        +3.2 ps               +35.0 ps (func)
Hold slack                             +7.0 ps (shift, FF)   +10.8 ps (shift, FF)
IR drop                                0.20%                 0.64%
Power (workload, SS)                   6.95 mW               120.8 mW
Coverage, lines and branches           100%, 100%            467 of 467, 179 of 179
Mutants, all and control               30/30, 18/20          29/30, 19/20
``cells_added``, ``cells_removed``     .                     313, 152
``cells_resized``, ``cells_moved``     .                     0, 0
``nets_rerouted``                      .                     668
=====================================  ====================  ==============================

The ECO top's 313 added cells are the 306 of the new cones, the isolation buffer on
``rst_half_sync_n`` and six BUFx2 hold buffers; the 152 removed cells are the old logic
of the integrator's 20 registers. Release 1.1's top, signed off again here: setup +35.0
ps, hold +10.8 ps, 120.8 mW.

Timing against releases 1.1 and 1.2
------------------------------------

=======================================  ===========  ===========  ===========
Figure (ps)                              Release 1.1  Release 1.2  Release 1.3
=======================================  ===========  ===========  ===========
Sign-off setup, top (func SS)            +35.0        +24.8        +35.0
Sign-off hold, top (shift FF)            +10.8        +10.8        +10.8
Flat setup (func SS)                     +37.0        +3.1         +35.6
Flat setup into the lanes' clk_half      +66.1        +3.1         +60.8
Flat hold (func FF)                      +5.1         +5.1         +5.1
Flat hold (shift FF)                     +7.7         +7.7         +7.7
=======================================  ===========  ===========  ===========

Release 1.1's sign-off figures are this run's ``top_signoff`` (setup +35.047 ps, hold
+10.764 ps, equal to record release-1.1), release 1.2's are record release-1.2's, and
release 1.3's are the ``--release`` run's (setup +35.01 ps, hold +10.80 ps). Release 1.3's flat figures are this run's ``flat_timing`` step
(``scripts/clock_figures.py --run``, ``clock_figures: PASS``), whose
``clock_figures.json`` is equal byte for byte to run eco1-2's; release 1.1's and 1.2's
flat figures are those of record eco1-2, from the same script on their layouts.
Every figure but one is within 1.4 ps of release 1.1's; the paths into the lanes'
``clk_half`` ports keep 5.3 ps less (below).

What stays open
---------------

* ``peregrine_fpi_eco1:equiv:registers`` (``tool:``). On this layout the installed
  command's equivalence check again leaves the deframer's 32 CRC registers undecided
  and nothing else; ECO 1 does not touch them, and ``make eco1-undecided`` proves all 32
  equal here (above). While the row stands, the ECO top's verdict is ``SIGNOFF OPEN``
  and its release run fails, so **the ECO top is not signed off**.
* Flat setup into the lanes' ``clk_half`` ports keeps 5.3 ps less than at release 1.1
  (+60.8 against +66.1 ps): the isolation buffer's input pin and its short wire stay on
  ``rst_half_sync_n``. The work order's 5 ps bound concerns the top's sign-off and flat
  figures, which are within 1.4 ps of release 1.1's; this path is not.
* The two HB1xp67 cells of release 1.1's top (``load_slew8307``, ``load_slew8309``) come
  from the base flow's ``repair_design`` in the detailed placement step, which does not
  read ``DONT_USE_CELLS``. The base flow is frozen, so they stay.
* The integrator probe (``make preset-probe``) runs on the patched RTL only, since the
  sign-off bench may not reach inside the design; what the bench cannot decide about the
  preset is listed in ``doc/verification.rst``.

Rebuilding
----------

Release 1.1: a checkout of commit 93a3dfb, then ``make signoff`` (record release-1.1).
Release 1.2: a checkout of commit ec5a265, then ``make signoff`` (record release-1.2);
the ECO layout of release 1.2 comes only from that commit's ECO stage. Release 1.3: a
checkout of commit 810c3be, then ``make signoff`` and the two release runs above. Every
checkout from release 1.2 on builds release 1.1's layouts first, equal to release 1.1's.
``make handoff`` writes the lane's views and the ECO top's.
