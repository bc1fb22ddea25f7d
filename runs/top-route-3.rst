top-route-3: the top floorplanned again on lane-route-5
=======================================================

The top was rebuilt from its floorplan on lane-route-5's LEF and views (``make
top-restart-floorplan`` and ``make top-final``, 8 threads), and ``signoff run
signoff/peregrine_fpi.toml -j 8 --record`` ran every check. Layout of commit 6e4ceb3 to
the clock tree and 53420c4 from global routing on (two global routes stopped or were
stopped in the new slew step, see below). ``scripts/clock_figures.py --run`` timed the routed hierarchy
on sign-off's extraction (flat-3).

Changes since top-route-2:

- The outline is fixed at its RTL freeze value (486.54 x 178.74 um, 86,964 um²).
- The ``dac_sync`` register joins the clock unit's fence over its pin. A fence of its own
  (3 x 1 um, one cell) made global placement diverge (GPL-0307) on the first attempt.
- Leaf buffers of the tree builder move to their registers beyond 10 um (was 25), and
  leaf nets whose registers span over 30 um are split among copies of their driver
  (22 nets, 35 copies).
- The port hold step reads the fast corner in a session of its own. It found the
  two-corner session up to 40.4 ps optimistic on the PCS inputs, and put 386 buffers
  on them; ``dac_skew_err`` read +21 to +25 ps there and took none.
- Nets over 120 um are buffered at placement (920 buffers in 682 nets), and slew and
  nets over 180 um are repaired again after the global route's timing repair
  (``grt_repair.tcl``: 8 slew violations, 21 buffers). At 120 um there, 600 nets took a
  buffer after the hold repair, and with ``repair_timing`` inside the incremental
  route the stage stopped with GRT-0228; both were changed before the run that
  completed.

Stage times: floorplan 1.6 min, placement 24.7 (global placement 21.2, in 13
routability rounds), clock tree 4.8, global route 10.3, detailed route 39.0, finish 6.5.
Detailed routing ended with 0 violations.

Sign-off (top-signoff-3, 41 min at 8 cores)::

   SIGNOFF FAIL peregrine_fpi (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  slack        39 of 42 items passed
        fail hold/shift/SS: -0.096986 ns (at least 0), dac_skew_err[3] to u_skew_loop.skew_err[3]$_DFF_P_/D; 16 of 6262 endpoints miss
        fail hold/shift/TT: -0.059912 ns ...
        fail hold/shift/FF: -0.041167 ns ...
   FAIL  clocks       26 of 28 items passed
        fail slew/func/TT: 75.283 ps (at most 60), u_gearbox.window[21]$_DFF_P_/CLK; 3 of 1612 pins over
   PASS  electrical, macros, levels, crossings, structure, routing, drc, lvs, power, ir, gatesim, bench, coverage, mutants, goals

Sign-off figures: setup +13.2 ps at SS, power 121.4 mW at SS (of it 115.2 mW in the lanes
and SRAMs, see top-power-1), static IR drop 0.67% against the top's 1.0%, 19,039 placed
cells over 53.2% of the core. Func-mode setup and hold pass at every corner, the port skew of ``dac_sync`` passes,
the lane LEF matches the one the top was placed with, and no pin is over the slew limit.

Causes of the two failures:

- Shift-mode hold on ``dac_skew_err``: the SRAM clock step ran after the branch
  balance, and its rounds raised the quarter SRAMs' clock buffers onto the balance's
  BUFx4 delay buffers (5, 6 and 4 loads each, 66 to 79 ps of slew). The quarter
  registers then came 190 ps after the core family's reference register in shift mode
  at SS, where the skew-error port counts from that register. The flow times func mode
  only, so no repair saw it.
- Clock slew: copies of a long-wire repeater (``wire8559``) were fed from its input net,
  which then ran 160 um from ``clkbuf_4_1_0_clk_core_north_2_clk``, and the four
  registers on that net saw 75 ps at TT.

Flat timing (flat-3)::

   func  SS  setup WNS  +13.2 ps  hold WNS  +16.1 ps  lane half ports setup +275.3 hold +96.2 ps
   func  FF  setup WNS +202.5 ps  hold WNS   +5.0 ps  lane half ports setup +469.2 hold +37.7 ps
   shift SS  hold WNS -113.7 ps   shift FF  hold WNS -45.9 ps   (dac_skew_err)
   func  SS  clk_core    at lane flops   insertion 536.7 ps  skew  65.3 ps
   func  SS  clk_half    at lane flops   insertion 544.1 ps  skew  38.2 ps
   func  SS  clk_quarter with SRAM read clocks  insertion 668.7 ps  skew 147.7 ps  over 100
   func  SS  clk_core/clk_quarter crossing 176.2 ps, clk_half/clk_quarter -132.6 ps  over 100
   func  FF  every clock and crossing within 100 ps (clk_core/clk_quarter 98.5 ps)

The quarter figures follow from the same late quarter branch. The fixes, in top-route-4:
the SRAM clock pins hang on the tree before the branch balance, and never above a branch
head; leaf splits only for the tree builder's own buffers; and the port hold step also
reads SS in shift mode in a session of its own.

Picture: ``top-route-3.png`` (the flow's final report).
