ci-10: CI with the integrator probe
===================================

``.ci/run`` was run from a clean clone of commit 9e4ba4e with an empty ``HOME`` and
``build/`` a link to an empty folder (started 19:36 UTC, 1,011 s, beside the release run
of record release-1.3). Since ci-9 the patched sources are written once, first
(``eco1_source``), and the integrator probe (``make preset-probe``'s script) runs as a
step of its own beside the ECO design's bench.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``eco1_source``
     - pass
   * - ``model_tests``
     - pass
   * - ``top_function``, ``lane_function`` (lock, design, bench, coverage, mutants)
     - pass, 5 checks each
   * - ``eco1_function`` (patched model's tests, lock, design, bench of the ECO design)
     - pass, 3 checks; bench 17 of 17 items in 590 s
   * - ``preset_probe``
     - pass
   * - ``lane_place``, ``lane_early``, ``floorplan_check``, ``top_synth``, ``top_early``
     - pass

The probe's lines::

   BENCH PASS
   PROBE loads 194: 10 on a step edge with a step, 184 on other edges (8 of them between steps with the loop enabled), 4 with a reset on the same edge
   PROBE tap change timed after 151 loads: 5 to 5 clk_half edges after the load
   PROBE PASS
   preset_probe: PASS

The run's last line is ``11 passed, 0 failed``. The clone could reach the locked files this time, so the lock check compared them and
passed in every sign-off step. The longest step
was ``top_function`` (mutants 1,006 s).
