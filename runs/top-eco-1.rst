top-eco-1: the top's ECO stage in shift mode on top-route-4
===========================================================

``make top-eco SIGNOFF_MODE=shift ECO_HOLD_MARGIN=6 ECO_CORES=4`` (the settings that
``flow/eco.mk`` now gives the top) on top-route-4's routed database and its own
extraction, commit a3bb2b6 with the ECO settings of 854945d.

In the ECO's session (both corners loaded, shift mode)::

   ECO before: slow setup WNS  1080.7 TNS      0.0 ps, hold WNS   -10.1 TNS    -34.4 ps
   ECO before: fast setup WNS  1840.4 TNS      0.0 ps, hold WNS    -6.5 TNS    -26.4 ps
   ECO before: 0 setup and 7 hold endpoints violated
   ECO after repair_timing (estimated): slow ... hold WNS    10.2 TNS      0.0 ps
   ECO after repair_timing (estimated): fast ... hold WNS     6.3 TNS      0.0 ps
   ECO: 22 cells new, resized or reconnected, 0 changed threshold only
   ECO: wires of 11 nets removed here, 33 nets to route

The session reads the flow's extraction and sees seven endpoints short of hold, where
sign-off saw two (−2.3 ps); the resizer's hold repair mended all of them on its own, so
no delay cell was needed. Detailed routing of the changed nets ran over the whole top
at 4 threads on a loaded machine (about 50 minutes, two iterations) and ended clean::

   ECO after: slow setup WNS  1079.8 TNS      0.0 ps, hold WNS     7.1 TNS      0.0 ps
   ECO after: fast setup WNS  1840.4 ... hold WNS     4.2 TNS      0.0 ps
   ECO after: 0 setup and 0 hold endpoints violated

``make top-eco`` then wrote the ``eco`` variant's final database, extraction and GDS.
On that layout ``signoff run signoff/peregrine_fpi.toml --only slack,clocks,electrical,routing -j 8
--out build/signoff-eco-check`` (a partial run, no sign-off) gave::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row peregrine_fpi:slack: remove the row

Setup and hold now pass in both modes at every corner; the row was removed. The clock
slew on the gearbox registers is unchanged by the ECO. No full sign-off run, flat timing
or hand-off of this layout was made in the session.
