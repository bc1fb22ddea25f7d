top-cts-1: top with chains and the flow's clock trees
====================================================

The top was placed and given clock trees with ``make top-place`` and ``make top-cts``
(6 threads) at commit f2e852c, on lane views written from the lane's clock-tree
database (lane-cts-1). Its chains were stitched after global placement, the SRAM clock
pins were taken off the macro tree and hung on the nearest leaf of their clock's
register tree, and the clock unit's delay line and output cells were kept. Timing is
from ``flow/scripts/report_timing.tcl`` on ``4_cts.odb`` at SS in func mode with the
lane and SRAM views and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top chains
     - 219, 219, 219, 217 (core family, two lockup latches), 190, 190, 188 (PCS), 54 (control)
   * - SRAM clock pins on register leaves
     - 24, from 5.2 to 102.8 um from the leaf driver
   * - WNS, TNS at SS func after repair
     - −1,333.7 ps, −29,326 ps
   * - Worst hold at SS
     - −604.2 ps
   * - ``clk_core`` arrival, lane pins to DAC row flops
     - 583.2 to 1,095.3 ps

The first run stopped in the tree builder, which may not reconnect a do-not-touch cell::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_clock_reset.u_bypass_delay.u_stage_0

The mark is now lifted for the tree builder and set again before repair. The second
run finished, but the flow's tree builder does not give the plan's structure. The
lanes' clock pins sit on a macro tree of their own, half a nanosecond ahead of the
top's registers::

   1061.1 source latency u_exchange.g_phase[1].slot3_q[6]/CLK
   -535.2 target latency u_lane_3/clk_core
    492.5 setup skew

The misses follow from that skew and from the insertion delay, which is over the
specification's caps before the lanes' own 191 to 269 ps are added. The fix is the
plan's balanced trees for ``clk_core``, ``clk_half`` and ``clk_quarter`` from the clock
unit between lanes 3 and 4, with the lane pins and the top's registers as sinks of the
same tree, and the core tree's delay line counted in its depth.

Not done: routing, the top's GDS and any sign-off run at the top.
