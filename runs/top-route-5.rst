top-route-5: the top's tree again, from top-route-3's placement, with its ECO stage
==================================================================================

The flow from the clock tree on (ORFS ``do-cts do-route do-finish``, 8 threads, as the
variant ``n5`` of the top's work folder) on top-route-3's placement and lane-route-5's
views, at commit 51af829, then ``make top-eco TOP_ECO_SOURCE=.../n5`` (4 threads) at the
same commit with the ECO stage of 81849e1. The top's tree changed in three ways, each
judged first at the tree stage on variants of the same placement (``n1`` to ``n4``):

North register groups (``top_clock_tree.tcl``, ``TOP_TREE_NORTH_SPAN`` 120 um). In
top-route-4 the builder's tree over all 144 north ``clk_core`` registers had its
level-4 buffers within 15 um of the centre channel, and hung twelve gearbox window
registers 70 to 135 um west of them on one long-wire repeater (``wire8560``); their
arrivals at SS spread 451.5 to 538.2 ps after the tree, and their clock pins read
203.8 ps of slew at TT at sign-off. The registers are now cut at the widest gap into
groups of at most 120 um, each with its own BUFx24 and its own balance::

   Top clock tree: clk_core north group 0, 12 registers from x 74.1 to 134.4 um
   Top clock tree: clk_core north group 1, 3 registers from x 179.2 to 185.1 um
   Top clock tree: clk_core north group 2, 22 registers from x 217.4 to 267.3 um
   Top clock tree: clk_core north group 3, 107 registers from x 279.4 to 339.9 um
   Top clock balance final at slow: clk_core_north_0  12 registers, 487.1 to 490.0 ps
   Top clock balance final at slow: clk_core_north_3 107 registers, 482.8 to 486.4 ps

SRAM clock repeaters (``top_post_cts.tcl``, ``SRAM_CLOCK_NEAR`` 10 um,
``SRAM_CLOCK_REPEAT`` 65 um). The routed read clock of ``u_sram_g3_c2`` had 266.2 ps of
slew at SS behind 127 um of wire into its 25 fF pin (top-eco-1's layout, measured here
with its own extraction), and came 68.2 ps after the quarter registers' mean at the tree
stage. Repeaters every 40 um left the pins behind the last step, at up to 77 ps; a
repeater at each pin and steps of at most 65 um brought the estimate under 56 ps on
every clock pin, and the read clocks to at most 33.1 ps after the quarter mean (32
repeaters).

Two-corner trim (``top_clock_balance.tcl``). Balanced at SS alone, ``clk_quarter`` came
38.8 ps after the lanes' core flops at FF. One delay stage out::

   Top clock balance trim: clk_quarter_north without ..., worst offset 24.7 ps, was 38.8
   Top clock balance final at slow: clk_quarter_north 102 registers, mean 465.7, target 485.5, offset -19.8
   Top clock balance final at fast: clk_quarter_north 102 registers, mean 318.7, target 294.1, offset 24.7

Stray registers (``TOP_STRAY_DISTANCE`` 40 um). Routed with the first two changes
(variant ``n4``), one clock pin missed the slew limit at sign-off's TT: the PCS input
register ``u_pcs_input.word_data[5]``, 78 um from a repeater of the builder that fed it
alone, 160 um from its leaf (65.5 ps). Such a register now joins the nearest leaf of its
tree that is less than half as far::

   Top stray: u_pcs_input.word_data\[5\]$_DFF_P_ from net8551 (78.3 um) to clknet_leaf_28_clk_pcs (30.3 um)
   Top stray: wire8563 drives nothing now and is removed

Global route: no overflow, setup −25.2 ps and hold +4.1 ps in the flow's estimate (−36.7
ps on top-route-4). Detailed routing: 42 minutes at 8 threads, 0 violations after the
4th iteration.

On the routed database before the ECO stage, ``signoff run --only slack,clocks,electrical``
(a partial run): setup +47.2 ps at SS, clocks pass at every corner and mode (the pending
row on clock slew no longer matches anything), electrical passes, and one endpoint
misses hold in shift mode at SS: ``dac_skew_err[11]``, −3.5 ps. The ECO stage mended it::

   ECO before: slow setup WNS  1109.5 TNS      0.0 ps, hold WNS    -0.6 TNS     -0.6 ps
   ECO: 2 cells new, resized or reconnected, 0 changed threshold only
   ECO after: slow setup WNS  1108.6 TNS      0.0 ps, hold WNS     7.0 TNS      0.0 ps
   ECO after: fast setup WNS  1832.1 TNS      0.0 ps, hold WNS     8.8 TNS      0.0 ps

(shift mode, both corners in one session). The ECO stage now writes its database before
extraction; its layout is the one the sign-off configuration names.

Sign-off (top-signoff-6): ``signoff run signoff/peregrine_fpi.toml -j 8 --record`` at
commit 51af829 on the ECO layout, 41 minutes::

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       28 of 29 items passed
        fail pending/*: nothing fails under the pending row peregrine_fpi:clocks: remove the row
   SIGNOFF FAIL peregrine_fpi (not signed off): 28 passed; failed: clocks

Every check passes on the layout; the one failure is the pending row on clock slew,
which no longer matched anything and was removed. Figures: setup +46.9 ps at SS
(``read_select[3]`` to ``u_gearbox.slice_q[26]``), hold +4.1 ps (shift, SS,
``dac_skew_err[2]``), clock-pin slew at most 26.9 ps at TT (203.8 ps on top-route-4),
``clk_pcs`` port registers within 39.1 ps of their mean at SS (123.0 ps), ``clk_core``
port registers within 22.2 ps (limit 44.4 ps), power 121.1 mW, static IR drop 0.47%
(VSS) and 0.46% (VDD), 0 routing and deck violations (the ECO stage's patches kept).
``--record`` wrote the top's figures to ``runs/signoff.csv``. With the row removed,
``signoff run ... --only clocks --out build/signoff/top-clocks-6`` (a partial run, 5
minutes) gives::

   PASS  clocks       28 of 28 items passed, 279 s
   SIGNOFF PARTIAL peregrine_fpi (not signed off): 1 passed; not run: ...

So every check has passed on this layout, in two runs; no single run has given
``SIGNOFF PASS``. The next full run is on this layout's ECO stage at 14 ps of margin
(commit 119a823), which flat timing needs (flat-5).

.. image:: top-route-5.png

This layout rests on lane-route-5's views. A clean build of the lane at the present
commit gives slightly different views (the budget of ``rst_half_n`` and the port hold
step changed after lane-route-5's layout, commit 6fc26fc; the lane's mean ``clk_core``
flop latency is 136.7 against 137.1 ps at SS), so a clean ``make signoff`` builds the top
on those and does not repeat this layout exactly.
