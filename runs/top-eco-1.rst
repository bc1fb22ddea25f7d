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
no delay cell was needed. Detailed routing of the changed nets runs over the whole top
at 4 threads, about 25 minutes an iteration on a loaded machine; it was in its second
iteration, with 266 violations left from the first, when the session ended, so the run
has no database, no extraction and no sign-off run. Nothing in it is judged yet.
