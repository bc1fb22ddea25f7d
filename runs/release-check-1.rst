release-check-1: make signoff from a clean checkout of 51af829
===============================================================

``git clone`` of commit 51af829 into an empty folder, ``build/`` a link to an empty
folder, then ``SIGNOFF_JOBS=8 make signoff`` (started 12:36 UTC, on a machine shared
with top-route-5). The steps' own lines::

   signoff: pass lane_layout (13:31:56)
   signoff: pass lane_views (13:33:28)
   signoff: pass four_state_rtl: FOUR STATE CHECK PASS (13:33:35)
   signoff: FAIL top_layout (13:48:59)
   signoff: pass lane_signoff: SIGNOFF PASS fpi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (13:50:12)
   signoff: pass scan_lane: SCAN SHIFT PASS (13:51:25)

The run was stopped in the top's sign-off step, which had no layout to judge.

The lane from a clean checkout: 55 minutes to GDS, ``SIGNOFF PASS fpi_lane`` with setup
+3.2 ps at SS, hold +7.0 ps at FF, clock-pin slew 29.6 ps, 6.95 mW, IR drop 0.20%, 0
router and deck violations. This is not lane-route-5's layout: that one was built at
6fc26fc, and the budget of ``rst_half_n`` and the port hold step changed after it, so
the clean lane's views differ slightly (mean ``clk_core`` flop latency at SS 136.7
against 137.1 ps).

The top stopped in detailed placement (``3_5_place_dp``)::

   [WARNING DPL-0008] Region placement check failed (1).
    u_dac_row.dac_sync$_SDFF_PN0_
   [ERROR DPL-0033] detailed placement checks failed.

The clock unit's fence ran from x 219.756 to 231.756 um, its east edge between two
sites; the placer put ``dac_sync`` at 230.418 to 231.768 um, 12 nm over it. top-route-3's
placement, on the older lane views, had left it 0.5 um inside by chance. Fix (aaf9f92):
the fence's edges fall on the rows' site grid; on this checkout's floorplan the fence
then runs from 219.780 to 231.768 um.

A second run in the same checkout, fast-forwarded to aaf9f92 (which changes
``flow/scripts/top_clock_unit.tcl`` alone) with the top's build folder emptied, went
on at 13:51 (release-check-2); its lane steps found their results in place.
