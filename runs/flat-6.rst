flat-6: flat timing and clock figures on lane-route-5 and top-route-5 after the ECO at 14 ps
============================================================================================

``scripts/clock_figures.py --run`` (4 threads) at commit 60fc066 on the netlists and
SPEF that sign-off extracted from lane-route-5 and from top-route-5's layout after its
ECO stage at 14 ps of hold margin in shift mode (top-signoff-7), copies given by
``FLAT_SIGNOFF_DIR``. Each session linked 171,104 leaf instances, 8 lanes and 12
SRAMs, and found no loaded net without parasitics.

Slack (ps)::

   session   setup WNS   hold WNS   across lane boundaries: setup   hold   lane half ports: setup   hold
   func SS       +46.9      +23.4                            +54.5  +23.4                  +235.3  +103.7
   func FF      +217.0       +5.3                           +269.0  +13.7                  +478.6   +40.1
   shift SS    +1105.8       +6.1                          +2529.5  +23.4                 +4376.4  +103.7
   shift FF    +1830.0       +5.3                          +2748.9  +13.0                 +4609.8   +40.1

The shift SS hold on ``dac_skew_err`` that flat-5 missed by 3.6 ps now has +6.1 ps
(``dac_skew_err[13]``). The clock figures are flat-5's to the tenth of a picosecond,
since the ECO stage changes data paths only: insertion at lane flops 535.6 ps
(``clk_core``), 547.2 ps (``clk_half``), 586.2 ps (``clk_quarter`` with its SRAM read
clocks) at SS; skew 64.3, 36.5 and 80.3 ps at SS and at most 77.4 ps at FF; the worst
crossing pairs 40.4 ps (core/half), −62.3 ps (core/quarter) and −48.9 ps
(half/quarter) at SS.

The script's verdict::

   clock_figures: PASS
