flat-1: flat timing of the routed hierarchy and the clock figures
=================================================================

``scripts/clock_figures.py --run`` ran ``scripts/flat_timing.tcl`` in four OpenSTA
sessions (func and shift, SS and FF, 4 threads, about 7 minutes and 2.7 GB each) on the
netlists and SPEF that sign-off extracted from lane-route-2 and top-route-1 (copies of
``build/signoff/*/layout/final.v`` and ``parasitics/{SS,FF}.spef``, given by
``FLAT_SIGNOFF_DIR``), with the script of commit b1f0cdd. Each session
linked 170,343 leaf instances, 8 lanes and 12 SRAMs, read the lane's SPEF under each lane
by ``-path``, and found no loaded net without parasitics.

Since the previous attempt, paths across the lane boundaries are the worst paths to the
registers and ports that the lanes' data pins reach, in both modes: the search with
``-through`` the lane pins had not ended after 27 minutes in func mode.

Slack (ps)::

   session   setup WNS   hold WNS   across lane boundaries: setup   hold
   func SS       -87.4        2.9                            -87.4   42.4
   func FF        89.6       -5.8                             89.6   -5.8
   shift SS     1177.7      -30.8                           2389.6   42.4
   shift FF     1875.2      -34.3                           2564.5   -5.8

- func SS setup: ``scan_in[29]`` and ``scan_in[31]`` into scan flops of lane 7, the
  scan ports' func-mode budget across the die (the top's sign-off misses the same paths).
- func FF hold: ``u_regs.coef_we[3]`` into ``u_lane_3/coef_we_q`` (−5.8 ps), the lane's
  half input register clocked late by its port alignment buffer in lane-route-2;
  ``pcs_data[135]`` (−3.9 ps) as in the top's sign-off.
- shift hold: ``scan_en`` into scan enables at the top (``u_gearbox.window``), as in the
  top's sign-off.

Clock figures (ps; skew uses the late arrival at both ends)::

   session   clock        registers                          insertion  skew
   func SS   clk_core     lane flops (9,672)                     532.5   26.5
   func SS   clk_half     lane flops (3,752)                     622.6   70.3
   func SS   clk_quarter  top flops (101)                        544.1   33.4
   func SS   clk_quarter  top flops and SRAM read clocks (113)   676.1  165.4  over 100
   func FF   clk_core     lane flops                             327.0   22.6
   func FF   clk_half     lane flops                             381.2   49.5
   func FF   clk_quarter  top flops                              333.5   31.2
   func FF   clk_quarter  top flops and SRAM read clocks         421.4  119.1  over 100
   shift SS  clk_core     lane flops (13,424)                    633.5  128.8  both over
   shift FF  clk_core     lane flops                             385.9   82.5

   session   pair                    register pairs  worst launch minus capture
   func SS   clk_core/clk_half              208,291    -94.9
   func SS   clk_core/clk_quarter               893   -148.5  over 100
   func SS   clk_half/clk_quarter               641   -123.7  over 100
   func FF   clk_core/clk_half              208,291    -62.0
   func FF   clk_core/clk_quarter               893   -102.2  over 100
   func FF   clk_half/clk_quarter               641    -99.6

Limits: skew 100 ps, insertion 595 ps (core) and 714 ps (half, quarter).

What the run shows:

- The SRAM read clocks (``u_sram_g3_c2`` latest) arrive about 130 ps after the quarter
  flops at SS: each SRAM clock pin hangs on its nearest leaf behind a buffer of its own,
  one level below the registers. Every failing crossing pair ends there.
- In shift mode the lanes' half registers take the core clock, and ``rst_half_q_n`` of
  lane 3, behind its port alignment buffer, is the latest lane flop (633.5 ps).
- ``clk_core/clk_half`` holds at −94.9 ps against 100, on the same register.

The script's verdict is FAIL: 11 figures or slacks over their limits. The figures above
are the run's; ``signoff/pending`` lists them.
