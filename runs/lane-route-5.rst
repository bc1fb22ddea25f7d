lane-route-5: the lane signs off
================================

The lane was rebuilt from synthesis to GDS with ``make lane-final`` (8 threads) from a
clean results folder, then ``make lane-views`` wrote its views (one session a corner),
and ``signoff run signoff/fpi_lane.toml -j 4 --record`` ran every check. The layout is
that of commit 6fc26fc (started 04:09, routed at 05:03); the recorded sign-off run is of
commit a6aecf5, whose only lane change is the budget of ``rst_half_n`` below, a
constraint that the layout does not depend on.

Changes since lane-route-3:

- The outline is fixed at its RTL freeze value (46.17 x 106.11 um, 4,899 um²) with the
  locked goal of at most 4,925 um².
- The half ports that the top launches on ``clk_half`` (``coef_*``, ``trim_coef``) keep
  25% of the half period, 443.9 ps, instead of the core ports' 133 ps. Their port
  registers had about 17 ps between setup and hold at SS, too little for hold repair;
  now they have about 300 ps of setup room. The half port registers align to their
  clock's mean.
- ``rst_half_n`` keeps the core ports' 133 ps: flat timing of flat-2 shows it launched
  by the clock unit's release register on ``clk_core``, so its path has one core period.
- From lane-route-4 (trial): output port registers behind their own BUFx24, a slew and
  capacitance margin of 20%, and the port hold step's margins.

Stage times: synthesis 2.6 min, floorplan 1.9, placement 6.1, clock tree 3.1, global
route 6.1, detailed route 31.3, finish 2.2. Detailed routing ended with 0 violations.

At the tree (placement parasitics, SS)::

   Port alignment before: clk_half, 77 input registers, offset from the mean -34.2 to -19.6 ps
   Port alignment after round 2: clk_half, 77 input registers, offset from the mean -5.7 to 17.0 ps
   Port alignment: 30 output registers moved one level up, behind 7 buffers of their own
   [INFO RSZ-0032] Inserted 360 hold buffers.
   Port hold: 0 buffers put in, 0 registers left under the margin
   Port hold: input port registers now at worst 10.0 ps hold and 3.2 ps setup

The flow's hold repair now closes the half port registers by itself (360 buffers,
hold +10.0 ps with its 10 ps margin), so the port hold step finds nothing to do.

Sign-off verdict (lane-signoff-7)::

   SIGNOFF PASS fpi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first sign-off run of this layout (commit 6fc26fc) passed every check, and failed
slack, clocks and electrical only on their pending rows, which nothing failed under any
more; the rows were removed. A second run was stopped for the ``rst_half_n`` budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-3
     - lane-route-5
   * - Setup, func, SS / TT / FF
     - +5.1 ps / . / .
     - +4.7 / +37.9 / +53.2 ps (``br_out[7]`` at SS)
   * - Hold, func, SS / TT / FF
     - −2.6 / −3.6 / −2.0 ps
     - +16.6 / +14.6 / +5.3 ps
   * - Hold, shift, SS / FF
     - −2.6 / . ps
     - +16.6 / +5.3 ps
   * - Clock-pin slew at TT
     - 72.5 ps, 18 pins
     - 29.2 ps, none over 60
   * - Port register skew at SS, core / half
     - .
     - 35.3 ps (limit 44.4) / 17.9 ps (limit 88.8)
   * - Slew at SS
     - 8 pins over 320 ps
     - none over
   * - Lane flop latency for the top (views), SS / FF
     - core 135.5 / 91.9, half 169.0 / 112.5 ps
     - core 137.1 / 92.6, half 157.8 / 101.6 ps
   * - Power at SS, IR drop
     - 6.88 mW
     - 7.00 mW, 0.25% (limit 2.0%)
   * - Cells, area
     - .
     - 19,009 placed, 2,665.6 um² of cells, 58.9% of the core

Nothing was left unchecked by this run: the checks marked not applicable have nothing to
judge on a lane (no frozen table, no macro, no antenna rules in ASAP7, no hardened block
below it). The sign-off bench now runs twelve tests, with ``reset_cross``, on the RTL and
at gate level.

Picture: ``lane-route-5.png`` (the flow's final report).
