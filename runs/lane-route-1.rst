lane-route-1: lane routed to GDS
================================

The lane of lane-cts-1 was routed, filled and written to GDS with ``make lane-final``
(8 threads) at commit cb85f56. Detailed routing took 47.7 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 155.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

.. image:: lane-route-1.png
   :width: 200

The flow's final picture of the routed lane: M6 supply straps across the width, the
window and coefficient pins on the north edge, ``br_out``, ``nbr_in``, clocks, resets
and ``dac_out`` on the south edge.

Timing below was read from ``6_final.odb`` with the flow's extracted ``6_final.spef``
(75 drivers without parasitics, all of them unloaded), the sign-off modes' case
analysis (``scan_en`` held at 0 in func), 5% OCV and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-cts-1 (placement parasitics)
     - lane-route-1 (extracted)
   * - WNS, TNS at SS func
     - −15.0 ps, −255.2 ps
     - −13.0 ps, −26.0 ps
   * - WNS at SS shift
     - .
     - 0.0 ps
   * - Worst hold, TNS at FF func
     - −40.5 ps, −3,957 ps
     - −32.6 ps, −2,514 ps
   * - Worst hold at SS
     - −43.3 ps
     - −33.7 ps
   * - ``clk_core`` at lane flops, SS
     - 173.6 to 224.8 ps
     - 156.0 to 191.2 ps (skew 35.2 ps)
   * - ``clk_half`` at lane flops, SS
     - 236.1 to 296.9 ps
     - 208.9 to 268.9 ps (skew 60.0 ps)
   * - Router violations
     - .
     - 0

The hold misses are the input port registers of lane-cts-1, now with extracted wires::

   window_q[18]/D      required 124.7  arrival 107.9  slack -16.7
   neighbours_q[3]/D   required 129.5  arrival 117.8  slack -11.7

The worst setup miss at SS is the ``coef_we`` input into ``coef_we_q`` (−13.0 ps), whose
register is clocked early on the half tree, the reverse of the hold case. The rest are a
few branch paths (``u_branch.tree1_q``, −3.0 ps) and ``br_out`` outputs (−1.6 ps).

Not done here: an ECO for the hold misses, which wait for the tree fix that lane-cts-1
names, and the lane's views from this database for the top.

Sign-off run
------------

``signoff run signoff/fpi_lane.toml -j 6`` was started on this database with the configuration of
commit 721e791 (without ``related_clocks`` and without the ``test_mode`` entry). These checks had ended when this record was written; the rest
(power, ir, drc, gatesim, levels, goals, faults, record, coverage,
mutants) were still running and have no result here.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, lvs, rtl, routing, equiv, grid, bench, parasitics, corners, constrained, clocks, sdc, exceptions
     - pass
   * - frozen, rebuilt, antenna, macros
     - not applicable
   * - structure
     - fail: ``test_mode`` is an unread input; now allowed with its reason
   * - crossings
     - fail: 26,020 core and half pairs with no entry; the pair is now declared related
   * - electrical
     - fail: ``scan_out[0]`` to ``scan_out[2]`` have no port buffer
   * - slack
     - fail, 22 of 30 items

The slack items, as the check printed them::

   fail setup/func/SS: -0.014189 ns, coef_we to coef_we_q/D; 8 of 3359 endpoints miss
   fail output_setup/func/SS: -0.000818 ns, u_branch.branch[14]/QN to br_out[14]; 4 of 34 endpoints miss
   fail hold/func/SS: -0.032804 ns, rst_half_n to rst_half_q_n/D; 78 of 3359 endpoints miss
   fail hold/func/FF: -0.030604 ns, rst_half_n to rst_half_q_n/D; 175 of 3359 endpoints miss

The port buffers are missing because the stitch joins each ``scan_out`` port to the
last flop's own output net, which also feeds logic, so the flow's port buffering leaves
it. The stitch must put a buffer between the last flop and the port.
