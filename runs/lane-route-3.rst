lane-route-3: scripted half tree, 40 ps hold credit, port hold step
===================================================================

The lane was rebuilt from synthesis to GDS with ``make lane-final`` (8 threads) at
commit cda4af3, and ``signoff run signoff/fpi_lane.toml -j 4 --record`` ran every check
on the routed database (32 min). Changes since lane-route-2:

- ``lane_clock_tree.tcl`` builds the half clock's tree before the tree builder: pin,
  root buffer at the pin, the two bank clock gates (ICGx8DC, amid their leaves) or one
  branch buffer for the ungated registers, and BUFx24 leaves of at most 24 registers
  within 20 um. The tree builder builds ``clk_core`` alone.
- Functional inputs count on 40 ps for hold at every corner and in both modes.
- Half input port registers are aligned to 4 ps after the mean (one BUFx4 on 10
  leaves); output registers move one level up the tree.
- ``port_hold.tcl`` gives each input port register still short of hold one measured
  buffer after the repair: 43 registers, none left, at the clock-tree database.

Stage times: synthesis 2.0 min, floorplan 1.5, placement 5.0, clock tree 8.1, global
route 6.4, detailed route 36.6, finish 3.4. Detailed routing ended with 0 violations.

At the tree (placement parasitics, SS)::

   Lane tree: u_bank1.u_clock_gate.u_icg, 196 registers on 13 leaves
   Lane tree: u_bank0.u_clock_gate.u_icg, 196 registers on 13 leaves
   Lane tree: 78 ungated registers on 10 leaves below one branch buffer
   Port alignment before: clk_half, 77 input registers, offset from the mean -20.5 to -5.2 ps
   Port alignment after round 1: clk_half, 77 input registers, offset from the mean -1.8 to 15.0 ps
   Port alignment: 30 output registers moved one level up
   Port hold: 43 registers given a buffer, 0 left

Sign-off verdict::

   SIGNOFF FAIL fpi_lane (not signed off): 23 passed; failed: electrical; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-2
     - lane-route-3
   * - Setup at SS, func (sign-off)
     - −0.2 ps
     - +5.1 ps (``coef_data[9]``)
   * - Output setup at SS, func
     - −3.5 ps (``br_out[8]``)
     - +6.0 ps (``br_out[8]``)
   * - Hold, func, SS / TT / FF
     - −48.3 / . / −39.3 ps, 77 endpoints
     - −2.6 / −3.6 / −2.0 ps, 18 to 25 half input registers
   * - Hold, shift, SS
     - −88.3 ps
     - −2.6 ps (the same registers)
   * - Clock-pin slew at TT
     - 63.8 ps, 6 pins
     - 72.5 ps on 18 output registers hung one level up (``u_trim.sample[1]``)
   * - Slew at SS
     - pass
     - 8 pins over 320 ps, worst 332.9 ps (``place1868/A``)
   * - Lane flop latency for the top (views, no driving cell), SS / FF
     - core 133.6 / 90.1, half 188.5 / 121.8 ps
     - core 135.5 / 91.9, half 169.0 / 112.5 ps
   * - Port skew at SS (half, core)
     - .
     - 17.8 ps (limit 88.8), 23.8 ps (limit 44.4)
   * - Cells, registers, utilization
     - 17,621, 1,678, 59.3%
     - 17,621, 1,678, 59.1%
   * - Power at SS, IR drop
     - 6.92 mW, 0.21%
     - 6.88 mW (sign-off ir passes)

What the run shows:

- The scripted half tree and the 40 ps credit leave the half input registers a few ps
  short of hold instead of 40 to 90: the step's 0 ps target at placement parasitics was
  not enough after routing. The next run asks for 6 ps.
- Output registers hung straight on a leaf's parent net load it so that 18 clock pins
  see 72.5 ps of slew at TT. The next run gives them a buffer of their own, fed from
  two levels up.
- Eight nets miss the slew limit at SS by up to 13 ps after routing; the next run
  repairs slew with a margin of 20%.

Picture: ``lane-route-3.png`` (the routed lane, from the flow's final report).
