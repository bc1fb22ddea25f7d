lane-place-1: lane through detailed placement
=============================================

The lane (TAPS 14) was taken through synthesis, floorplan, power grid, scan flop swap,
global and detailed placement with ``make lane-place`` at commit 7556c83, 8 threads.
Timing below is from ``flow/scripts/report_timing.tcl`` on ``3_place.odb``, with
ideal clocks, placement parasitics, scan flops, clock gates, 5% OCV and the
specification's uncertainty.

.. image:: lane-place-1.png
   :width: 200

Flops by unit: coefficient banks green (bank 0) and red (bank 1), branch purple,
trim brown, everything else grey. North is up, where the window and coefficient pins
are. The data flows south to ``br_out``, ``nbr_in`` and ``dac_out``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 46.17 x 105.84 um, core 44.01 x 103.68 um
   * - Utilization at floorplan, after placement
     - 57.9%, 56.4% (plan 58%)
   * - Placed standard cells, SLVT share
     - 18,434, 0.3%
   * - Scan flops
     - 1,676, no plain flop outside the synchronizers
   * - WNS, TNS at SS func
     - −18.6 ps, −21.1 ps
   * - WNS at SS shift
     - 0.0 ps
   * - Worst hold slack at FF func (ideal clocks)
     - −0.3 ps (TNS −4.9 ps)

The worst setup path runs from the ``rst_half_n`` port (input delay 1,642.6 ps, the
lane keeping 133 ps) to ``coef_we_q`` next to the north pins::

                     1642.6 1642.6 v input external delay
   21.7    9.6 1652.1 v rst_half_n (in)
   14.7   22.3 1674.5 v input75/Y (BUFx12f_ASAP7_75t_SL)
   80.5   26.1 1700.6 v _35838_/B (AND2x4_ASAP7_75t_SL)
   12.7   30.8 1731.4 v _35838_/Y (AND2x4_ASAP7_75t_SL)
                             -18.6   slack (VIOLATED)

The reset pins enter at the middle of the south edge and reach flops at the north
edge through 100 um of wire. The reset inputs are the only lane inputs that are not
captured in a flop at the pin, so the fix is in the RTL: register ``rst_core_n`` and
``rst_half_n`` at their pins before they fan out. The other misses (up to −0.8 ps)
are output paths from ``dac_out`` flops, which must sit nearer their south pins.
The run is within the 44 ps (5% of the period) that this stage allows.

Earlier runs on the way to this one are kept in the flow's logs: the first held
``scan_en`` at 0 in the flow, so it was never buffered (17.9 ns slew, WNS −49.2 ps),
and one with a 44 um core left SLVT at 36% of cells before the flow moved cells with
over 60 ps of slack back to LVT. With a 50 um core the top came out 3.6:1, so the lane
core is 44 um wide.

OpenROAD's static drop estimate on this grid, with default activity (36 mW), gives 2.9%
on VDD and 3.6% on VSS, over the lane's 2.0% share.

Not checked here: the clock tree, routing and hold after repair. A first clock tree
run on this placement gave −72.1 ps at SS, and is the starting point of the next
stage.
