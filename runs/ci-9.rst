ci-9: CI with the ECO 1 design
==============================

``.ci/run`` was run from a clean clone of commit f855d3a with an empty ``HOME`` and
``build/`` a link to an empty folder (started 10:07 UTC, ended 10:24, 17 minutes, beside
the sign-off run of the ECO top on 6 jobs). Since ci-8 the test command gained the step
``eco1_function``: ``make eco1-source``, the patched model's tests (``make
model-test-eco1``) and ``signoff run signoff/peregrine_fpi_eco1.toml --only
lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``model_tests``
     - pass
   * - ``top_function``, ``lane_function`` (lock, design, bench, coverage, mutants)
     - pass, 4 checks each; lock not applicable in the clone
   * - ``eco1_function`` (patch, model tests, lock, design, bench of the ECO design)
     - pass, 25 model tests, 2 checks; lock not applicable in the clone
   * - ``lane_place`` (through global placement, with the flow's gates)
     - pass
   * - ``lane_early`` (``signoff run --early`` on the placed lane)
     - pass
   * - ``floorplan_check``
     - pass
   * - ``top_synth``, ``top_early``
     - pass

The run's last lines::

   ci: pass eco1_function: SIGNOFF PARTIAL peregrine_fpi_eco1 (not signed off): 2 passed; not applicable: lock; ...
   9 passed, 0 failed

The clone has no copy of the locked files beside it, so the lock check had nothing to
compare there; the checkout's own ``signoff lock`` passes (``LOCK PASS``, 34 files).
