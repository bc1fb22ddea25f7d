lane-route-2: lane with aligned port registers, and its first whole sign-off run
===============================================================================

The lane was rebuilt from synthesis to GDS with ``make lane-synth`` through ``make
lane-final`` (8 threads) at the flow settings of commit 21a3e8f, except that the output
register alignment (``PORT_ALIGN_OUTPUT_TARGETS``) was added after this run's clock-tree
step and did not take part. Changes since lane-route-1: lane inputs count on 20 ps of
the launching register's clock-to-output for hold, input port registers are aligned to
their targets after the tree (core to the mean, half to 12 ps after it), and each
``scan_out`` has a port buffer. ``signoff run signoff/fpi_lane.toml -j 4`` then ran
every check on the routed database (28 min).

Stage times: synthesis 2.3 min, floorplan 2.0, placement 4.7, clock tree 3.0, routing
46.2 (detailed route 41.7), finish 2.2. Detailed routing ended with 0 violations, and
antenna checks found none.

Port alignment at the tree (placement parasitics, SS)::

   Port alignment before: clk_core, 98 input registers, offset from the mean -3.3 to 5.1 ps
   Port alignment before: clk_half, 77 input registers, offset from the mean -12.5 to 2.4 ps
   Port alignment round 1: 8 leaf groups behind a BUFx4_ASAP7_75t_L
   Port alignment after round 1: clk_half, 77 input registers, offset from the mean 10.3 to 55.9 ps

Sign-off verdict::

   SIGNOFF FAIL fpi_lane (not signed off): 22 passed; failed: gatesim, clocks, electrical, record; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-route-2
   * - Setup WNS at SS, func (sign-off)
     - −14.2 ps (``coef_we`` to ``coef_we_q``)
     - −0.2 ps (``bank_sel_q`` to ``u_branch.tree1_q[135]``)
   * - Output setup at SS, func
     - −0.8 ps
     - −3.5 ps (``br_out[8]``, 10 of 34 outputs)
   * - Hold at FF / SS, func
     - −32.8 ps / −33.7 ps
     - −39.3 ps / −68.3 ps (``rst_half_n`` to ``rst_half_q_n``, 77 endpoints)
   * - Setup on the half input ports at SS
     - −14.2 ps
     - +8.6 ps (``coef_we_q``)
   * - Electrical
     - fail: ``scan_out[0..2]`` without port buffer
     - pass (the pending row now fails the check, since nothing fails under it)
   * - Clock-pin slew at TT
     - .
     - 63.8 ps on ``rst_half_q_n`` (limit 60)
   * - Insertion at SS, mean (sign-off, BUFx2 at the clock pin)
     - 191.2 ps core, 268.9 ps half (largest)
     - 175.1 ps core, 245.4 ps half (mean)
   * - Lane flop latency for the top (views, no driving cell)
     - .
     - 133.6 ps core, 188.5 ps half at SS; 90.1 and 121.8 ps at FF
   * - Cells, registers
     - 17,621
     - 17,621 logic cells, 1,678 registers
   * - Power at SS, IR drop
     - .
     - 6.92 mW, 0.21%
   * - DRC, router violations
     - 0
     - 0, 0

What the run shows:

- The alignment fixed the half input ports' setup, but it overshot. A BUFx4 with its
  own leaf moved the 77 half input registers by 23 to 53 ps, not 12, and the flow's
  hold repair did not add delay on their input paths although setup had room: at the
  clock-tree database the flow's own view was hold −47.9 ps at FF and setup +66.4 ps at
  SS on ``rst_half_q_n``. These holds are left for the ECO stage.
- The alignment buffer in front of ``rst_half_q_n`` drives six registers over a long
  wire, so that pin's slew is 63.8 ps at TT, over the 60 ps limit.
- ``br_out`` misses its output budget by up to 3.5 ps. Output registers clocked late
  move one level up the tree in the next run.
- ``gatesim`` failed in every random-initialization run at 4 ns, before any reset had
  taken effect: the buffer's Gray-step assertions in the top RTL read a flop that has no
  reset. They now also require the link in the present cycle (the RTL change that this
  report asks for). Each failing item names its three random-initialization runs and not
  the run with every flop at 1.
- ``record`` fails until a run with ``--record`` adds this level's row to
  ``runs/signoff.csv``.

Picture: ``lane-route-2.png`` (the routed lane, from the flow's final report).
