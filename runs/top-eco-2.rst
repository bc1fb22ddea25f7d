top-eco-2: the top's ECO stage at 14 ps on top-route-5, and its sign-off
=========================================================================

``make top-eco ECO_VARIANT=eco2 TOP_ECO_SOURCE=.../n5`` at commit 119a823 (shift mode,
hold margin 14 ps, 4 threads; about 60 minutes on a shared machine, most of it in
detailed routing of the whole top), on top-route-5's routed database; the result then
took the place of the ``eco`` variant that the sign-off configuration names::

   ECO after delay cells (estimated): slow setup WNS  1109.5 TNS 0.0 ps, hold WNS 16.7 TNS 0.0 ps
   ECO: 18 cells new, resized or reconnected, 0 changed threshold only
   ECO: wires of 9 nets removed here, 27 nets to route
   ECO after: slow setup WNS  1108.8 TNS      0.0 ps, hold WNS    16.6 TNS      0.0 ps
   ECO after: fast setup WNS  1832.1 TNS      0.0 ps, hold WNS    15.0 TNS      0.0 ps

Detailed routing ended with 0 violations after five iterations.

Sign-off (top-signoff-7): ``signoff run signoff/peregrine_fpi.toml -j 8 --record`` at
commit 60fc066 (whose pending list held the flat-timing and hand-off rows), 44
minutes::

   PASS  slack        42 of 42 items passed, 100 s
   PASS  clocks       28 of 28 items passed, 549 s
   PASS  routing      6 of 6 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 2634 s
   SIGNOFF PASS peregrine_fpi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +46.9 ps at SS (``read_select[3]`` to ``u_gearbox.slice_q[26]``), hold
+11.5 ps at FF in func mode and +13.7 ps at SS in shift mode (both on
``dac_skew_err[13]``), clock-pin slew at most 26.9 ps at TT, power 121.1 mW, static IR
drop 0.47% (VSS) and 0.46% (VDD), 0 routing and deck violations. ``--record`` wrote the
figures to ``runs/signoff.csv``.

Flat timing of this layout (flat-6) passes in both modes at SS and FF, and the
hand-off views were built from it (handoff-2).

.. image:: top-eco-2.png
