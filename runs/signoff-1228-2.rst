signoff-1228-2: the grade's closure run in the working build
===========================================================

``make signoff-1228`` (``scripts/signoff_1228.sh``) with ``SIGNOFF_RECORD=1
SIGNOFF_JOBS=4`` at commit 1df8014, in the build folder that held the layouts of runs
lane-1228-2 and top-1228-2, from 17:23:59 UTC. The layout steps found their layouts up
to date and did nothing. It is not a release run: the build folder was not empty, and
the top's ECO stage changed twice while it ran.

The top's first ECO layout failed its sign-off on slew (the scan enable's net, record
top-1228-2), so that sign-off run was stopped, the ECO stage was mended (commits
e404361 and beba7f6) and made again, and the top-side steps of the script were run again
by hand with the same commands from 19:42:38: ``make top-1228-eco-layout``, the top's
sign-off with ``--record``, then, once its extraction was written, the top's scan shift
run, the four-state run of the final netlists, flat timing with the clock figures,
utilization and ``make handoff-1228``. The lane's steps are those of the first
invocation, on the same lane layout.

=====================  ==================================================================  ==========
Step                   Verdict line                                                        End (UTC)
=====================  ==================================================================  ==========
``lane_layout``        pass (up to date)                                                   17:24:05
``lane_views``         pass (up to date)                                                   17:24:05
``eco1_source``        pass                                                                17:24:05
``four_state_rtl``     ``FOUR STATE CHECK PASS``                                           17:24:10
``top_layout``         pass (up to date)                                                   17:24:16
``lane_signoff``       ``SIGNOFF PASS fpi_lane_1228: 27 passed``                           18:02:10
``scan_lane``          ``SCAN SHIFT PASS``                                                 18:02:47
``floorplan_lane``     ``check_floorplan: 24 passed, 0 failed, 0 not checked``             18:02:50
``floorplan_top``      ``check_floorplan: 24 passed, 0 failed, 0 not checked``             18:02:53
``top_eco``            pass (the third ECO layout of top-1228-2, up to date)               19:42:38
``four_state_gates``   ``FOUR STATE CHECK PASS``                                           19:56:11
``flat_timing``        ``clock_figures: FAIL (1 failures)``, the shift-mode skew            19:58:52
``utilization``        ``utilization: PASS``                                               19:58:55
``scan_top``           ``SCAN SHIFT PASS``                                                 20:02:54
``handoff``            ``view_check: PASS`` (``make handoff-1228``)                         20:09:50
``top_signoff``        ``SIGNOFF FAIL peregrine_fpi_1228 (not signed off): 28 passed;       20:43:30
                       failed: ir``
=====================  ==================================================================  ==========

Utilization: lane 58.4% (2,673 um² over a core of 4,575 um²), top 52.7% (45,101 um² over
85,532 um²), channels 9.99 to 10.04 um, SLVT 0.6% (1,086 of 171,307 standard cells).
Flat timing and the clock figures are in record flat-1228-2.

Counted as the script counts, 14 of 16 steps pass: the top's sign-off fails on static IR
drop on VSS (1.12% against 1.0%, record top-1228-2) and flat timing on the shift-mode
skew at lane flops (100.3 ps against 100, record flat-1228-2). Both stand in
``signoff/pending``. The lane's sign-off passed, and its release bars passed in a run of
their own (lane-1228-2). The top's release bars were not run.

The released design's files are unchanged against release 1.3's commit: ``git diff
810c3be HEAD -- rtl eco tb sim flow/fpi_lane flow/peregrine_fpi flow/scripts flow/flow.mk
flow/eco.mk flow/eco1.mk`` is empty. ``make signoff`` of releases 1.1 and 1.3 was not run
again; its benches now read the cases of run cases-1, on which the release's lane and ECO
top pass their bench, coverage, mutants and gate-level runs (cases-1, and
``signoff run ... --only gatesim`` of both: 24 of 24 each).

The path classes of the final layouts, with sign-off's SS extraction, came from ``make
classes-lane-1228 CLASS_STAGE=6_final CLASS_SPEF=build/signoff/fpi_lane_1228/parasitics/SS.spef``
(7 classes in 23.1 s) and ``make classes-top-1228 CLASS_STAGE=6_final
G1228_TOP_VARIANT=eco CLASS_SPEF=build/signoff/peregrine_fpi_1228/parasitics/SS.spef``
(23 classes in 16.5 s), 1 thread each; no class has an endpoint below 0. The least are
the lane's output ports (+6.0 ps against the SDC's budget, +3.7 ps at sign-off), the
lane's bank select into the products (+10.2 ps), and at the top the read select into
the gearbox (+33.5 ps), the scan outputs in func mode (+36.1 ps) and the read data
(+41.8 ps). ``README.md`` gives the whole table.
