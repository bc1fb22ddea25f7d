signoff-1228-4: make signoff-1228 from a clean checkout, on release 1.4's sources
=================================================================================

``make signoff-1228`` (``scripts/signoff_1228.sh``, ``SIGNOFF_JOBS=4``, flows at their
committed thread counts) from a clean clone of commit 804a903 in a new folder under
``/var/cache``, with ``build/`` a link to a new, empty folder, from 16:36:40 to 20:02:31
UTC (3 hours 26 minutes), beside other runs (eco1-equiv-3 until 17:05). ``source_dates``
found no recorded dates (``0 files keep their recorded dates, 299 new or changed``), so
every stage ran. The clone could not reach the locked files, so the lock check was not
applicable in it (``signoff lock`` passes in the working checkout). It is not a release
run: ``--release`` was not run on either level.

=====================  ==================================================================  ==========
Step                   Verdict line                                                        End (UTC)
=====================  ==================================================================  ==========
``lane_layout``        pass (``make lane-1228-final``)                                     17:06:58
``lane_views``         pass (``make lane-1228-views``)                                     17:08:02
``eco2_source``        pass (``make eco2-source``)                                         17:08:02
``four_state_rtl``     ``FOUR STATE CHECK PASS``                                           17:08:07
``lane_signoff``       ``SIGNOFF PASS fpi_lane_1228: 27 passed``                           17:52:27
``scan_lane``          ``SCAN SHIFT PASS``                                                 17:53:29
``top_layout``         pass (``make top-1228-final``)                                      18:00:19
``top_eco``            pass (``make top-1228-eco-layout``)                                 18:42:46
``floorplan_lane``     pass                                                                18:42:50
``floorplan_top``      pass                                                                18:42:54
``top_signoff``        ``SIGNOFF PASS peregrine_fpi_1228: 29 passed``                      19:45:23
``four_state_gates``   ``FOUR STATE CHECK PASS``                                           19:47:52
``flat_timing``        ``clock_figures: PASS``                                             19:52:03
``utilization``        pass                                                                19:52:05
``scan_top``           ``SCAN SHIFT PASS``                                                 19:54:51
``handoff``            pass (``view_check``)                                               20:02:31
=====================  ==================================================================  ==========

The run ended ``signoff-1228: 16 passed, 0 failed`` with exit status 0. Not applicable in
the sign-off runs: lane ``lock, frozen, macros, antenna, rebuilt, levels, faults``; top
``lock, frozen, antenna, rebuilt, faults``.

Its layouts are those of runs top-1228-3 and signoff-1228-3, built step by step in
another folder at commit 35f83a2: ``cmp`` finds the ``6_final.def`` of the grade's lane,
of its routed top and of the top's ECO stage equal to theirs. Every sign-off figure of
both levels but the RTL simulation's run time equals signoff-1228-3's, and the four flat
timing summaries are equal byte for byte. The grade's figures in the README and the
documents (signoff-1228-3) therefore stand for this build.
