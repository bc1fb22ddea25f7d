lane-synthesis-1: lane size and TAPS
====================================

The lane was synthesized at TAPS 10, 12 and 14 to set TAPS, within the accepted 10 to
14, nearest the specification's estimate of 25,000 cells a lane. Each run used the
flow's synthesis with an empty adder map, ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``,
LVT, RVT and SLVT cells, and DFFHQx4 barred (commit a25428e).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Cells without buffers
     - Flops
     - SLVT share
   * - 10
     - 18,773
     - 18,177
     - 1,375
     - 36%
   * - 12
     - 21,332
     - 20,674
     - 1,543
     - 41%
   * - 14
     - 25,064
     - 24,287
     - 1,676
     - 44%

TAPS = 14 comes nearest 25,000 cells, so ``fpi_pkg::TAPS`` is 14. The throughput is
unchanged, and the latency stays at the plan's 17 core cycles.

The implementation flow later synthesizes with ``ABC_AREA = 0``, which gives 19,434
cells (2,519 um²) at TAPS 14, and its placement keeps SLVT to 0.3% of cells
(lane-place-1). TAPS 14 is the largest accepted value, so the choice holds with either
script. The specification's cell counts are estimates: at these settings the eight
lanes and the top come to about 169,000 cells after synthesis, against the estimate of
216,000.

Unplaced timing at SS with ideal clocks (25 ps uncertainty, 5% derate) left every lane
stage under 575 ps of arrival with RVT and LVT only, and the worst stage slack was
+263 ps (the first branch tree stage).

Not run here: placement, scan insertion and hold, which lane-place-1 covers.
