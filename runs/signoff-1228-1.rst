signoff-1228-1: make signoff-1228 from a clean checkout
=======================================================

``make signoff-1228`` (``scripts/signoff_1228.sh``, 4 sign-off jobs, flows at 8 threads)
was run from a clean clone of commit 9ed6480, the grade's RTL freeze, with an empty build
folder, from 10:46:52 to 13:02:36 UTC (2 hours 16 minutes), beside other runs. It built the lane, its views and
the top of speed grade 1228, ran the sign-off command on both levels and the project's
own checks on the grade's layouts. The clone could not reach the locked files, so the
lock check was not applicable in it (it passed in runs lane-1228-1 and top-1228-1).

Its layouts equal those of runs lane-1228-1 and top-1228-1, which were built in another
folder at commit dc652ac: ``cmp`` finds both ``6_final.def`` files equal, every sign-off
figure of both levels but the RTL simulation's run time is the same, and the four flat
timing summaries are equal byte for byte.

=====================  ==================================================================  ==========
Step                   Verdict line                                                        End (UTC)
=====================  ==================================================================  ==========
``lane_layout``        pass (``make lane-1228-final``)                                     11:11:32
``lane_views``         pass (``make lane-1228-views``)                                     11:12:38
``eco1_source``        pass                                                                11:12:39
``four_state_rtl``     ``FOUR STATE CHECK PASS`` (3,810 core cycles, 3,810.7 expected)      11:12:43
``lane_signoff``       ``SIGNOFF FAIL fpi_lane_1228 (not signed off): 21 passed; failed:    11:49:07
                       gatesim, record; open: bench, coverage, mutants``
``scan_lane``          ``SCAN SHIFT PASS``                                                 11:49:37
``top_layout``         pass (``make top-1228-final``)                                      11:55:36
``floorplan_lane``     pass (``check_floorplan: 24 passed, 0 failed``)                     11:55:38
``floorplan_top``      pass                                                                11:55:42
``top_signoff``        ``SIGNOFF FAIL peregrine_fpi_1228 (not signed off): 22 passed;       12:52:04
                       failed: gatesim, slack, levels, record; open: bench, coverage,
                       mutants``
``four_state_gates``   ``FOUR STATE CHECK PASS``                                           12:54:58
``flat_timing``        ``clock_figures: FAIL (4 failures)``                                12:58:20
``utilization``        pass                                                                12:58:23
``scan_top``           ``SCAN SHIFT PASS`` (40 chains, 904 shift cycles at 5 ns)            13:02:36
=====================  ==================================================================  ==========

The run ends ``signoff-1228: 11 passed, 3 failed`` and make exits with status 2.

What fails, and why
-------------------

* ``gatesim`` (both levels): the gate-level runs of the bench's vector case ``overflow``,
  on the synthesized and the routed netlist, stop on the bench's own overflow-boundary
  fault at 813.802 ps, as the RTL run does (run bench-1228-1). Commit 9ed6480 did not yet
  list them in ``signoff/pending``; commit 96bd588 does.
* ``record`` (both levels): ``runs/signoff.csv`` of commit 9ed6480 had no rows for the
  grade; commit 96bd588 has them, written by the runs with ``--record`` of records
  lane-1228-1 and top-1228-1.
* ``slack`` (top): hold on the skew-error inputs, −10.0 ps at shift FF, −4.2 ps at shift
  TT and −1.7 ps at func FF (``dac_skew_err[14]`` and four other bits, run top-1228-1).
* ``levels`` (top): the lane's report of this run says FAIL, for the two items above.
* ``flat_timing``: each of the four sessions fails on its negative slack, −8.6 ps of setup
  inside lane 1 (half to core) and the same skew-error hold; every clock figure is within
  its limit (run flat-1228-1).

With the rows of commit 96bd588, the lane's whole sign-off run is ``SIGNOFF OPEN``
(lane-1228-1); the top's hold misses on the skew-error inputs remain for the closure,
and its whole run has not been repeated with those rows. The release's timing ECO stage
and hand-off views are not part of the grade's first pass.

The released design
-------------------

The grade leaves release 1.3's design as it is. At commit d652d7b::

   $ git diff --stat 810c3be -- rtl eco tb flow/flow.mk flow/eco.mk flow/eco1.mk flow/scripts \
       flow/fpi_lane/config.mk flow/peregrine_fpi/config.mk
   (no output, exit status 0)

The two constraint files differ from 810c3be only where they take the core period from
``CORE_PERIOD_PS`` (887.784 ps when it is unset) and in the lane's half-port share, now
written as 443.892 ps, which equals release 1.x's ``0.25 * 1775.568`` exactly, and in
their comments. So ``make signoff`` still builds releases 1.1 and 1.3 from the same
inputs; it was not run again here.
