top-place-1: top through detailed placement
===========================================

The top was taken through synthesis, floorplan, macro placement, power grid, scan
flop swap, global and detailed placement with ``make top-place`` at commit 7556c83,
8 threads, on the views of lane-place-1 (abstract LEF and one Liberty file a corner,
each written in a session of its own). Timing is from
``flow/scripts/report_timing.tcl`` on ``3_place.odb`` with ideal clocks, placement
parasitics, 5% OCV on cells and nets, 10% on the SRAMs, and the specification's
uncertainty.

.. image:: top-place-1.png
   :width: 600

Lanes and SRAMs are blue. Top flops by unit: PCS input register dark blue (east),
deframer dark grey and the rest of the latency buffer olive (top strip, around the
SRAM row), gearbox cyan (along the window bus), clock and reset unit red, register
block green, register port purple (north), skew loop brown-red, exchange pink and DAC
row brown (south strip). Logic cells that lost their unit's name are light grey.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 486.54 x 178.47 um (2.73 : 1), core 484.38 x 176.31 um
   * - Utilization at floorplan (top cells, SRAMs and lanes over the core)
     - 51.9% (plan 52%)
   * - Lane pitch, channels
     - 46.17 um lanes, 10 um channels
   * - Placed top standard cells, SLVT share
     - 15,376, 0.4%
   * - WNS, TNS at SS func and shift
     - 0.0 ps, 0.0 ps
   * - Worst setup slack at SS func
     - +144 ps (clk_quarter, sequencer reset register to the underrun counter)
   * - Worst hold slack at SS, FF (ideal clocks)
     - +17.9 ps, +3.3 ps
   * - Slew over the Liberty limit
     - 4 pins, up to 25 ps over 320 ps, left to repair after the tree

The top's timing here counts the lanes by their Liberty views, so it leaves out paths
inside a lane, and with ideal clocks it shows nothing of the balance between the core
tree and the divided trees. Both come with the clock trees and the flat timing of the
next stage. Not run here: clock tree, routing, flat timing across the lanes, grid and
IR drop.
