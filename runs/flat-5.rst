flat-5: flat timing and clock figures on lane-route-5 and top-route-5
======================================================================

``scripts/clock_figures.py --run`` (4 threads, about 3 minutes a session) at commit
51af829 on the netlists and SPEF that sign-off extracted from lane-route-5 (its
sign-off run of a6aecf5) and from top-route-5's ECO layout (top-signoff-6), copies given
by ``FLAT_SIGNOFF_DIR``. Each session linked 171,096 leaf instances, 8 lanes and 12
SRAMs, and found no loaded net without parasitics.

Slack (ps)::

   session   setup WNS   hold WNS   across lane boundaries: setup   hold   lane half ports: setup   hold
   func SS       +46.9      +19.2                            +54.5  +23.4                  +235.3  +103.7
   func FF      +217.0       +5.3                           +269.0  +11.3                  +478.6   +40.1
   shift SS    +1105.7       -3.6                          +2529.5  +23.4                 +4376.4  +103.7
   shift FF    +1829.9       +5.3                          +2748.9  +11.3                 +4609.8   +40.1

- shift SS hold: ``dac_skew_err[2]`` into ``u_skew_loop.skew_err[2]`` (−3.6 ps), which
  the top's own sign-off run passes by +4.1 ps. The port's reference clock pin is the
  one nearest the mean arrival of ``clk_core`` over its registers; here the lanes'
  14,405 flops count too, and that pin arrives at 442.7 ps, 7.7 ps before sign-off's
  (450.4 ps). The ECO stage's hold margin in shift mode therefore goes from 6 to 14 ps
  (commit 119a823); its next run is top-route-5's ECO again.

Clock figures (ps)::

   session   clock        registers                          insertion  skew
   func SS   clk_core     lane flops (9,672)                     535.6   64.3
   func SS   clk_half     lane flops (3,752)                     547.2   36.5
   func SS   clk_quarter  top flops (101)                        538.4   32.5
   func SS   clk_quarter  top flops and SRAM read clocks (113)   586.2   80.3
   func FF   clk_core     lane flops                             329.3   44.0
   func FF   clk_half     lane flops                             332.8   33.0
   func FF   clk_quarter  top flops                              317.3   33.0
   func FF   clk_quarter  top flops and SRAM read clocks         361.7   77.4
   shift SS  clk_core     lane flops (13,424)                    539.2   69.2
   shift FF  clk_core     lane flops                             328.5   44.0

   session   pair                    register pairs  worst launch minus capture
   func SS   clk_core/clk_half              208,291     40.4
   func SS   clk_core/clk_quarter               893    -62.3
   func SS   clk_half/clk_quarter               641    -48.9
   func FF   clk_core/clk_half              208,291     26.3
   func FF   clk_core/clk_quarter               893    -48.4
   func FF   clk_half/clk_quarter               641    -42.7

Against flat-4 (top-route-4): the skew of ``clk_quarter`` with its SRAM read clocks
from 94.4 (SS) and 116.1 ps (FF) to 80.3 and 77.4 ps, the worst core/quarter crossing
from 127.5 and 115.0 ps to −62.3 and −48.4 ps, and half/quarter from −93.6 and −102.6
ps to −48.9 and −42.7 ps: every clock figure is now within its limit. The worst
crossings still end at the read clock of ``u_sram_g3_c2``, now early rather than late.
In shift mode the dividers are bypassed, so there is no crossing pair.

The script's verdict is FAIL, on the shift SS hold above alone.
