lane-cts-1: lane with scan chains and clock trees
================================================

The lane was taken from synthesis through the clock tree and its repair at commit
cb85f56 (``make lane-cts``, 8 threads), with the reset inputs registered at their pins,
the chains stitched after global placement and M5 straps every 2.7 um. Timing below is
from ``flow/scripts/report_timing.tcl`` on ``4_cts.odb`` with propagated clocks,
placement parasitics, 5% OCV and the specification's uncertainty.

.. image:: lane-cts-1.png
   :width: 200

Coefficient banks brown (bank 0) and pink (bank 1), branch cyan, trim olive, clock
buffers blue, hold buffers orange (most of them along the north input pins), other
cells grey. North is up.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-1
     - lane-cts-1
   * - Scan chains
     - not stitched
     - 420, 420, 420, 418 flops, one lockup latch (chain 1, half to core)
   * - SLVT share after placement
     - 0.3%
     - 0.3% (49 of 18,439 cells)
   * - WNS at SS func
     - −18.6 ps (ideal clocks)
     - −3.1 ps ideal, −15.0 ps after the tree
   * - Worst hold at FF func
     - −0.3 ps (ideal clocks)
     - −40.5 ps after the tree, TNS −3,957 ps
   * - ``clk_core`` at lane flops, SS
     - .
     - 173.6 to 224.8 ps, skew 51.2 ps
   * - ``clk_half`` at lane flops, SS
     - .
     - 236.1 to 296.9 ps, skew 60.9 ps
   * - Drop estimate at 41 mW (OpenROAD, placed)
     - 2.9% VDD, 3.6% VSS
     - 1.63% VDD, 1.73% VSS

Registering the resets removed the reset paths from the worst list. After the tree the
misses are at the lane's ports, against budgets that count from the clock's mean
arrival::

   network latency u_branch.tree1_q[124]/CLK  105.9   (FF, earliest)
   network latency branch_q[0]/CLK            145.7   (FF, latest)
   nbr_in[0] -> neighbours_q[0]/D   arrival 133.9  required 159.0  slack -25.1 (hold, FF)
   branch[1] -> br_out[1]           slack -15.0 (setup, SS)

The port registers (``neighbours_q``, ``branch``, ``coef_we_q``) sit at the late end of
the tree, 14 to 35 ps after the mean arrival that the port budgets count from. An input
register that late sees the next input before it closes (hold), and an output register
that late leaves its output path short (setup). The flow's repair inserted 419 hold
buffers and stopped at −38 ps (RSZ-0064), since more delay on those inputs breaks their
setup at SS. The fix is in the tree, not the budgets: the port registers must be clocked
at or a little before the mean arrival.

The insertion delays are over the plan's lane share of 180 ps (225 ps core, 297 ps half
at SS), though within the specification's caps of 595 and 714 ps with the top's tree
still to add. Both skews are within 100 ps but above the plan's 50 ps lane share.

Not checked here: routing, extracted timing and the sign-off command.
