release-check-2: make signoff again in release-check-1's checkout, moved to aaf9f92
===================================================================================

release-check-1's checkout of 51af829, fast-forwarded to aaf9f92 (which changes
``flow/scripts/top_clock_unit.tcl`` alone), with the top's build folder emptied and the
lane's left in place, then ``SIGNOFF_JOBS=8 make signoff`` again (started 13:51 UTC, on
a machine shared with top-route-5 and top-eco-2). This is not a clean checkout of one
commit, and not a release run: it shows that the committed flow builds the top to GDS
and through sign-off on the lane of a clean build. Its steps' own lines::

   signoff: pass lane_layout (13:52:05)            results in place
   signoff: pass lane_views (13:53:41)
   signoff: pass lane_signoff: SIGNOFF PASS fpi_lane: 28 passed; ... (14:08:38)
   signoff: pass scan_lane: SCAN SHIFT PASS (14:09:56)
   signoff: pass top_layout (15:06:50)              73 minutes, detailed routing 0 violations
   signoff: pass top_eco (16:08:19)                 hold margin 6 ps, the value at aaf9f92
   signoff: FAIL top_signoff: SIGNOFF FAIL peregrine_fpi (not signed off): 28 passed; failed: clocks, record (16:51:24)
   signoff: pass four_state_gates: FOUR STATE CHECK PASS (16:55:28)
   signoff: pass flat_timing: clock_figures: PASS (17:02:41)
   signoff: pass utilization (17:02:45)

The top's two failures are of the checkout's records, not of its layout::

   FAIL  clocks   fail pending/*: nothing fails under the pending row peregrine_fpi:clocks: remove the row
   FAIL  record   fail setup_slack_ns: 0.035419, recorded as 0.014839 (within 0.0178)

At aaf9f92, ``signoff/pending`` still held the clock-slew row and ``runs/signoff.csv``
top-route-4's figures; both were brought up to date at 60fc066 from top-route-5. Every
other check passed on this layout: setup +35.4 ps, hold +3.8 ps, 120.8 mW. Its flat
timing passes in both modes (func SS setup +37.0 ps, shift SS hold +6.6 ps, the quarter
clock with its SRAM read clocks 79.5 ps of skew, the worst core/quarter crossing −83.5
ps at SS). The remaining steps::

   signoff: pass scan_top: SCAN SHIFT PASS (17:09:19)
   signoff: FAIL handoff (17:17:08)
   signoff: 11 passed, 2 failed

The hand-off step fails on the 45 arcs that the top's func models lack, as in
handoff-2 (pending, 'tool:'); its LEF pins match its GDS, and its views agree with
flat timing within 3.3 ps of setup and 14.8 ps of hold. The whole run took 3 hours 26
minutes on a shared machine.

The clean build's top is not top-eco-2's layout: its placement differs (a lane with a
0.005 um narrower obstruction and other latencies, and the snapped fence), its north
``clk_core`` registers fall into three groups, not four, and its quarter trim kept
every delay stage (offset +31.3 ps at FF). A release needs ``make signoff`` from a
clean checkout of one commit whose ``runs/signoff.csv`` holds the figures of the layout
that such a build makes.
