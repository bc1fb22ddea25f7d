flat-2: flat timing and clock figures on lane-route-3 and top-route-2
======================================================================

``scripts/clock_figures.py --run`` (4 threads, about 7 minutes a session) on the
netlists and SPEF that sign-off extracted from lane-route-3 and top-route-2 (copies
given by ``FLAT_SIGNOFF_DIR``), with the scripts of commit e54fdc9. Each session linked
every instance, 8 lanes and 12 SRAMs, and found no loaded net without parasitics.

Slack (ps)::

   session   setup WNS   hold WNS   across lane boundaries: setup   hold
   func SS        +5.1       +5.5                            +47.3  +27.2   pass
   func FF      +208.4       -4.8                           +253.9   +4.3
   shift SS    +1254.6     -103.3                          +2511.9  +27.2
   shift FF    +1943.0      -79.9                          +2747.8   +4.3

- func FF hold: ``dac_skew_err[15]`` and ``[5]`` into ``u_skew_loop.skew_err`` (−4.8 ps),
  the pin's budget as in the top's own sign-off run.
- shift hold: ``scan_en`` into the scan enables of ``u_gearbox.window``, whose clock
  comes 87 ps late through a repeater of the tree builder that the leaf step moved
  76 um to its registers (``wire7542``).

Clock figures (ps)::

   session   clock        registers                          insertion  skew
   func SS   clk_core     lane flops (9,672)                     546.0   60.0
   func SS   clk_half     lane flops (3,752)                     587.2   56.7
   func SS   clk_quarter  top flops (101)                        587.4   33.1
   func SS   clk_quarter  top flops and SRAM read clocks (113)   665.0  110.7  over 100
   func FF   clk_core     lane flops                             341.9   42.3
   func FF   clk_half     lane flops                             373.8   55.6
   func FF   clk_quarter  top flops                              358.4   31.1
   func FF   clk_quarter  top flops and SRAM read clocks         410.4   83.2
   shift SS  clk_core     lane flops (13,424)                    576.4   91.7
   shift FF  clk_core     lane flops                             365.6   66.9

   session   pair                    register pairs  worst launch minus capture
   func SS   clk_core/clk_half              208,291     69.0
   func SS   clk_core/clk_quarter               893    142.2  over 100
   func SS   clk_half/clk_quarter               641   -113.1  over 100
   func FF   clk_core/clk_half              208,291     55.9
   func FF   clk_core/clk_quarter               893     92.5
   func FF   clk_half/clk_quarter               641    -85.9

Against flat-1: func SS setup from −87.4 to +5.1 ps (lane scan ports above their
lanes), the SRAM read clocks' skew from 165.4 to 110.7 ps, and the shift-mode core
insertion and skew within their limits (576.4 and 91.7 ps). Every remaining miss of a
crossing pair ends at the read clock of ``u_sram_g3_c2``: hung on the quarter tree's
root net beside its nearest leaf, its buffer stands at the SRAM pin, over 100 um from
that net's driver.

The script's verdict is FAIL: 6 figures or slacks over their limits.
