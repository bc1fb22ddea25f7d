top-route-4: the SRAM clock pins before the branch balance
==========================================================

top-route-3's placement with the tree stage and later of commit a3bb2b6 (flow variant
``t4``, 8 threads), copied to the base results afterwards. The placement scripts did not
change between the two commits, so this is what ``make top-final`` gives at a3bb2b6.
``signoff run signoff/peregrine_fpi.toml -j 8 --record`` ran every check (top-signoff-4),
and ``scripts/clock_figures.py --run`` timed the hierarchy on its extraction (flat-4).

Changes since top-route-3, each at a cause that its record names:

- The SRAM clock pins hang on the register tree and take their rounds before the branch
  balance, and never climb above a branch head, so the balance's delay buffers carry no
  SRAM load.
- Leaf nets are split only where the tree builder's own buffer drives them.
- The port hold step also reads SS in shift mode in a session of its own. It put one
  buffer on each skew-error input that read under 15 ps there (+2.1 to +19.7 ps), 392
  buffers in all.

At the tree (placement parasitics, SS)::

   Top clock balance final at slow: clk_quarter_north 102 registers, 481.2 to 522.9 ps, mean 488.0, target 485.5
   SRAM clock final: ... rclk -17.7 to +68.2 ps from the clk_quarter registers' mean (g3_c2 +68.2, g2_c2 +61.3)
   Port hold: slow in shift mode alone differs from this session by up to -48.6 ps

Stage times: clock tree 4.6 min, global route 14.4, detailed route 34.9, finish 5.4.
Detailed routing ended with 0 violations.

Sign-off (top-signoff-4, 46 min at 8 cores)::

   SIGNOFF FAIL peregrine_fpi (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  slack   41 of 42 items passed
        fail hold/shift/SS: -0.002294 ns (at least 0), dac_skew_err[9] to u_skew_loop.skew_err[9]$_DFF_P_/D; 2 of 6262 endpoints miss
   FAIL  clocks  26 of 28 items passed
        fail slew/func/TT: 203.77 ps (at most 60), u_gearbox.window[2]$_DFF_P_/CLK; 13 of 1612 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Setup, func, SS (flat)
     - +13.2 ps
     - +14.8 ps
   * - Hold, func, SS / FF (flat)
     - +16.1 / +5.0 ps
     - +23.6 / +5.3 ps
   * - Hold, shift, SS (sign-off / flat)
     - −97.0 / −113.7 ps
     - −2.3 / −7.2 ps
   * - Lane half ports, setup and hold at SS (flat)
     - +275.3 / +96.2 ps
     - +176.9 / +93.1 ps
   * - clk_quarter skew with the SRAM read clocks, SS / FF
     - 147.7 / 93.7 ps
     - 94.4 / 116.1 ps
   * - clk_core/clk_quarter crossing, SS / FF
     - 176.2 / 98.5 ps
     - 127.5 / 115.0 ps
   * - clk_half/clk_quarter crossing, SS / FF
     - −132.6 / −77.7 ps
     - −93.6 / −102.6 ps
   * - Clock-pin slew at TT
     - 75.3 ps, 3 pins
     - 203.8 ps, 13 pins

Every other check passes, drc, LVS, macros and levels among them. Sign-off figures: setup
+14.8 ps at SS, power 121.2 mW at SS, static IR drop 0.67% against the top's 1.0%,
19,564 placed cells over 53.2% of the core.

Insertion delay at lane flops at SS: clk_core 535.3 ps (limit 595), clk_half 548.1 ps and
clk_quarter 623.1 ps with its SRAM read clocks (limit 714); skew at lane flops: clk_core
64.3 ps, clk_half 37.8 ps (flat-4).

The own checks on its final netlists (with lane-route-5's): the scan shift simulation
through all 40 chains of the top (1,494 scan flops of its own, and the lanes' 1,678 each) passes (``SCAN SHIFT PASS``, 18 min), and the
four-state gate run passes (``FOUR STATE CHECK PASS``); the lane's own scan shift run on
lane-route-5 passes.

Causes of what is left:

- Shift hold: the port hold step judged shift mode on placement parasitics with a 15 ps
  margin; routing took about 17 ps back on two skew-error registers. The ECO stage in
  shift mode (``make top-eco``) mends them on the routed database.
- Clock slew: a long-wire repeater of the tree builder (``wire8560``, BUFx16f at
  x = 208 um) drives 12 gearbox window registers spread from x = 73 to 178 um. The
  window registers feed every lane's ``smp_win`` pins, and placement spreads them along
  the top strip. Three treatments have been tried: moving the repeater to its registers
  (top-route-2: they came 87 ps late), splitting its registers among copies fed from its
  input (top-route-3: 75.3 ps on the input net's own 3 registers), and neither
  (top-route-4: 203.8 ps). The best figure is top-route-3's.
- Quarter skew and crossings: the read clock of ``u_sram_g3_c2``, at the far east end of
  the SRAM row, stays 68 ps after the quarter registers' mean at the tree (61 ps for
  ``u_sram_g2_c2``) once its buffer reaches the branch head, the highest point that the
  balance still delays. Its crossings to ``u_gearbox.slice_q`` and from ``u_regs`` are
  the worst pairs at both corners.

Pictures: ``top-route-4.png`` (the flow's final report) and ``top-route-4-floorplan.png``
(``make layout-picture``: lanes, SRAMs, DAC register row and clock nets).
