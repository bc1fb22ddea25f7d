ci-4: CI after the scripted half tree, the lane scan ports above their lanes and the flat-timing fix
=====================================================================================================

``.ci/run`` was run from a clean clone of commit f43af52 with an empty ``HOME``
(18.5 min). Since ci-3 the lane's flow builds its half tree by script, the lane's SDC
and sign-off configuration count on 40 ps for hold in both modes, and the floorplan and
scan check plans the top's lane scan ports anywhere on the north edge and accepts the
flops of ``SCAN_EXCLUDE`` (synchronizer stages and, at the top, the divider flops) as
plain flops.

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
     - 24 passed, 0 failed, 0 not checked
   * - ``top_synth``, ``top_early``
     - pass

Verdict: 8 passed, 0 failed.
