ci-2: CI with coverage and stitched chains
=========================================

``.ci/run`` was run from a clean clone of commit 59f005e with an empty ``HOME``. It
adds coverage to the functional sign-off steps, and the lane's placement now stitches
its chains, so the floorplan and scan check judges them instead of listing them as not
checked.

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
     - 23 passed, 0 failed, 0 not checked; 4 chains of 1,678 flops
   * - ``top_synth``, ``top_early``
     - pass

The run took 31 minutes, against 19.6 in ci-1, on a machine that was routing the lane
and placing the top at the same time (about 14 of 15 cores busy). It was not timed on
an idle machine.
