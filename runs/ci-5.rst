ci-5: CI after the frozen outlines, the half-port budget and the reset sweeps
=============================================================================

``.ci/run`` was run from a clean clone of commit b2d2d82 with an empty ``HOME``, at a
lower priority beside a sign-off run and an ECO run on the same machine (32.4 min; ci-4
took 18.5 min on an idle one). Since ci-4 the outlines are fixed at their RTL freeze
values, the lane's half ports have their own budget, and the bench runs twelve tests
with ``reset_cross`` and longer reset sweeps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``model_tests``
     - pass
   * - ``top_function``, ``lane_function`` (lock, design, bench, coverage, mutants)
     - pass, 4 checks each (lock not applicable in a clone without the locked copy)
   * - ``lane_place`` (through global placement, with the flow's gates)
     - pass
   * - ``lane_early`` (``signoff run --early`` on the placed lane)
     - pass
   * - ``floorplan_check``
     - pass
   * - ``top_synth``, ``top_early``
     - pass

Summary line: ``8 passed, 0 failed``. The time on an idle machine was not measured in
this run.
