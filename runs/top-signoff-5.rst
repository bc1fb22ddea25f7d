top-signoff-5: the sign-off command on the top's ECO layout of top-eco-1
========================================================================

``signoff run signoff/peregrine_fpi.toml -j 8 --out build/signoff/top-signoff-5`` at
commit d868a69, on the ``eco`` variant that top-eco-1 made from top-route-4 (the
configuration names its database and GDS). 56 minutes on a machine shared with the
runs below::

   FAIL  routing      5 of 18 items passed, 1600 s
   FAIL  drc          3 of 7 items passed, 3280 s
   OPEN  clocks       26 of 28 items passed, 299 s
   PASS  slack        42 of 42 items passed, 113 s
   SIGNOFF FAIL peregrine_fpi (not signed off): 27 passed; failed: routing, drc; open: clocks

The routing check's own lines::

   rules/Min_Area/M2 fail 16340 ...: _00000_ at 213.093 135.045 um, ...
   rules/Min_Area/M3 fail 1217, M4 1360, M5 751, M6 59
   rules/Corner_Spacing/M3 fail 1400, M2 163, M4 349, M5 107, M6 2
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

and the deck's: ``V1.M2.EN.2`` 14,643 markers, ``M3.S.6`` 1,113, ``M2.S.6`` 152,
``V1.S.3`` 1. top-route-4's own layout passed both checks (top-signoff-4).

Cause: the ECO stage (``flow/scripts/eco.tcl``) extracted the routed database for its
after-timing report and only then wrote ``6_1_fill.odb``, so the router's minimum-area
patches were gone from the database that the flow's final report and GDS step read.
Fix (commit 81849e1): the stage writes the database and its SDC before extraction. The
ECO stage of the next top run is the first to use it.

Every other check passes; slack passes in both modes (setup +14.8 ps at SS, hold +9.6 ps).
Clock-pin slew (203.8 ps at TT on 13 gearbox window registers) stays open under its
pending row; the next top run (top-route-5) changes its tree.
