top-power-1: the top's power figure from 64.6 to 119.8 mW
===========================================================

The sign-off command's power check gave 64.6 mW on top-route-1 and 119.8 mW on
top-route-2, with the same workload (``test=workload,seed=1``, func mode, SS). This record
reads the power check of the top-route-2 run (``power/instances.tsv``, its notes and
figures) and the log of the top-route-1 run. Nothing was run for it.

The rise is in how the hardened lanes are counted, not in the layout. The top-route-1 run
noted that the power of ``fpi_lane`` "is only what Liberty and power.macro_mw state", and
the lane's timing view carries no power, so each lane counted as 0 mW. The sign-off
command of the top-route-2 run counts each lane with its own run's figure::

   note: each fpi_lane counts with the 6.879 mW of its own run

Split of the 119.8 mW (top-route-2, SS)::

   part                                   instances   mW
   top's own cells and clock tree           171,696    5.5
   SRAMs, Liberty (internal and leakage)         12   23.3   1.81 + 0.13 mW each
   SRAMs, power.macro_mw of the limits           12   36.0   3.0 mW each
   lanes, their own run (lane-route-3)            8   55.0   6.879 mW each
   total                                                119.8

On top-route-1 the same parts without the lanes give 5.3 + 23.3 + 36.0 = 64.6 mW. The
SRAM share did not change between the runs.

Each SRAM counts with 4.94 mW: the 3 mW that the specification assumes for one SRAM,
which the limits add to each instance (``macro_mw.fakeregfile_128x64``), on top of the
1.94 mW that the SRAM's own Liberty model states. That model is a typical-only stand-in
with no real SRAM behind it, so the top's power and its static IR drop (0.62% against the
top's 1.0% share) count 23.3 mW more for the SRAMs than the specification's figure, and
are estimates on the high side. Counted at 3 mW each, the top would be 96.5 mW. The
limits are locked, so the figure stands as sign-off gives it.
