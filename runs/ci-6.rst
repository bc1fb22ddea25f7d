ci-6: CI after the new top clock tree and the ECO and fence fixes
=================================================================

``.ci/run`` was run from a clean clone of commit 6f7f350 with an empty ``HOME``, at a
lower priority beside the last steps of release-check-2 on the same machine (started
17:08 UTC, 21 minutes). Since ci-5 the top's clock-tree scripts, the ECO stage, the
clock unit's fence and ``make signoff`` changed. CI runs the lane's flow through global
placement, the top's synthesis and the floorplan check; none of its steps builds the
top's clock tree or runs an ECO stage.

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

The run's last line::

   8 passed, 0 failed
