top-route-1: top with scripted clock trunks, routed, and its first whole sign-off run
====================================================================================

The top was rebuilt from synthesis through placement (6 threads), then given its clock
trees, routed and finished on the lane views of lane-route-2 with ORFS's ``do-cts``,
``do-route``, ``do-finish`` and ``do-gds`` steps, at the flow settings of commit
165a2b2. ``signoff run signoff/peregrine_fpi.toml -j 5 --record`` then ran every check in 95
minutes and wrote the top's row of ``runs/signoff.csv``.

Changes since top-cts-1:

- The clock unit (dividers, the inverter behind each divider, output cells, delay line,
  muxes, core reset synchronizer and the gates into the dividers) is fenced at the
  ``clk_core`` pin before global placement. Without the fence the placer put it in the
  centre channel at mid height, and the divider inverter stayed behind when the cells
  were moved, which left ``clk_half`` 200 ps later than ``clk_core`` at the lane pins.
- ``clk_core``, ``clk_half`` and ``clk_quarter`` get scripted trunks with one buffer a
  level to every lane pin, register branches south of each lane and north through the
  centre channel, and BUFx4 stages that bring each branch to the lanes' flop latency.
- Each SRAM clock pin has its own buffer on its leaf: one ``rclk`` leaf had carried all
  twelve read clocks, 336 fF, and 556 ps of wire delay into the read path
  (``u_gearbox.slice_q[7]`` at −373.6 ps).
- The flow-only bound on ``scan_en`` and the bound on ``rst_core_n`` are two core
  periods. Their input delays count from the mean clock arrival, about 500 ps after the
  pin, so one period left the repair chasing ``u_lane_7/scan_en`` at −585 ps.
- The scan ports of the PCS and control chains are timed on their own clocks.

Branch balance after the tree, at SS (the lanes' flops sit 133.6 ps below their pins)::

   Top clock balance final at slow: clk_core_south_4   42 registers, 477.8 to 480.9 ps, mean 479.0, target 486.6, offset -7.5
   Top clock balance final at slow: clk_core_north    145 registers, 489.3 to 558.2 ps, mean 498.9, target 486.6, offset 12.3
   Top clock balance final at slow: clk_half_north    512 registers, 500.7 to 553.5 ps, mean 504.8, target 497.7, offset 7.1
   Top clock balance final at slow: clk_quarter_north 102 registers, 465.3 to 529.5 ps, mean 472.8, target 486.6, offset -13.8

All eleven branches end within 14 ps of their target at SS. At FF ``clk_quarter`` is
40.9 ps later than the core target, because the divider's delay scales differently
from the buffers'.

Stage times: clock tree and repair 3.5 min, global route 12.7, detailed route 56.6,
finish 6.5. Global routing ended without overflow (9.9% of resources used) and
detailed routing with 0 violations.

Sign-off verdict::

   SIGNOFF FAIL peregrine_fpi (not signed off): 23 passed; failed: structure, crossings, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup −11.4 ps at SS (``scan_in[29]`` to ``u_lane_7/scan_in[1]``), output −44.7 ps
       (``u_lane_7/scan_out[0]`` to ``scan_out[28]``); hold −3.9 ps at FF on nine
       ``pcs_data`` inputs (func), −34.2 ps at FF on ``scan_en`` to scan enables (shift)
   * - electrical
     - 102 pins over the slew limit at SS, worst 0.46 ns at ``_21755_/Y``
   * - clocks
     - the dividers take ``clk_core`` from the pin with no buffer between (by design, but
       the check asks for a tree); clock-pin slew 181.7 ps at TT on 31 pins
       (``u_gearbox.window[1]``); in shift the divider flops are port registers 500 ps
       ahead of the mean
   * - structure
     - ``ctrl_wdata[31:16]`` unread; listed under ``[[allow]]`` with its reason since
   * - crossings
     - 293 crossings in func and 1,060 in shift had no entry; the entries are written
       since and not judged yet
   * - levels
     - fails while the lane's own run does not pass on its GDS
   * - passed
     - lock, size, design, grid, equiv, placement, parasitics, corners, lvs, power, macros,
       constrained, exceptions, sdc, coverage, bench, routing, ir (0.50% VDD, 0.49% VSS),
       gatesim, rtl, mutants, drc (77 min, most of the run), goals

Not done: the top's ECO stage for the slack, slew and clock-pin slew misses, and a
second sign-off run with the new entries.
