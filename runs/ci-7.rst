ci-7: CI after release 1.0 and the hand-off change
==================================================

``.ci/run`` was run from a clean clone of commit 77a6039 with an empty ``HOME`` (started
22:38 UTC, ended 22:52, 14 minutes, on an otherwise idle machine). Since ci-6 the
hand-off scripts (``scripts/generated_clock_arcs.tcl``, ``scripts/view_check.py``,
``scripts/write_handoff_views.tcl``, ``scripts/handoff.sh``), the documents and the
records changed; no CI step runs the hand-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``model_tests``
     - pass
   * - ``top_function``, ``lane_function`` (lock, design, bench, coverage, mutants)
     - pass, 5 checks each
   * - ``lane_place`` (through global placement, with the flow's gates)
     - pass
   * - ``lane_early`` (``signoff run --early`` on the placed lane)
     - pass
   * - ``floorplan_check``
     - pass
   * - ``top_synth``, ``top_early``
     - pass

The run's last lines::

   8 passed, 0 failed
   rc=0
