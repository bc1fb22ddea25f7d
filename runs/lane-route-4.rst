lane-route-4: trial from lane-route-3's placement, output registers behind their own buffer
============================================================================================

A trial in the flow variant ``r4``: lane-route-3's placement (``3_place.odb``, made at
commit cda4af3) taken from the clock tree to GDS with the flow of commit e54fdc9 (8
threads), and the sign-off command run on it from a copy of
``signoff/fpi_lane.toml`` whose ``[files]`` name the variant, with its own output
folder and without ``--record`` (33 min). It is not the lane's recorded sign-off: a
clean ``make lane-final`` at e54fdc9 also repairs slew with the 20% margin at
placement, so it would not give this database exactly, and the top of top-route-2 was
built on lane-route-3's views.

Changes against lane-route-3, all from the clock tree on:

- the output registers that move one level up get 7 buffers of their own, fed from two
  levels up, instead of hanging on the leaf's parent net;
- the port hold step asks for 6 ps of hold with 3 ps of setup kept (59 registers given
  a buffer, 14 left short of the margin; all at 0.8 ps of hold or more, and 0.6 ps of
  setup, on a new estimate at the end);
- slew and capacitance are repaired with a 20% margin at global routing.

Stage times: clock tree 3.2 min, global route 7.1, detailed route 46.0 (the
machine was shared with the top's sign-off), finish about 3 min. Detailed
routing ended with 0 violations.

Sign-off (trial)::

   SIGNOFF FAIL fpi_lane (not signed off): 24 passed; failed: clocks, electrical; open: slack

clocks and electrical fail only on their pending rows, which nothing fails under any
more: the clock-pin slew is 30.9 ps at TT (limit 60) and no pin is over the slew limit
(worst 268.9 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-3
     - lane-route-4 (trial)
   * - Setup at SS
     - +5.1 ps
     - −2.8 ps, one endpoint (``bank_sel_q`` into ``u_branch.tree1_q[135]``)
   * - Hold, SS / TT / FF (func and shift)
     - −2.6 / −3.6 / −2.0 ps, 18 to 25 endpoints
     - −0.7 / −2.8 / −1.4 ps, 1 to 8 endpoints (``trim_coef`` registers)
   * - Clock-pin slew at TT
     - 72.5 ps, 18 pins over
     - 30.9 ps, none over
   * - Slew at SS
     - 8 pins over
     - none over
   * - Port skew at SS, core
     - 23.8 ps
     - 34.0 ps (limit 44.4; the output registers one buffer earlier)
   * - Power at SS
     - 6.88 mW
     - 6.96 mW

Picture: ``lane-route-4.png`` (from the flow's final report of the variant).
