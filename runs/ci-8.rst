ci-8: CI after release 1.1
==========================

``.ci/run`` was run from a clean clone of commit 91ee59d with an empty ``HOME``
(started 03:35 UTC, ended 03:50, 15 minutes, on an otherwise idle machine). Since ci-7
the hand-off scripts (``scripts/generated_clock_arcs.tcl``, ``scripts/read_models.tcl``,
``scripts/view_check.py``, ``scripts/handoff.sh``), ``signoff/pending``, the documents
and the records changed; no CI step runs the hand-off.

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

   ci: pass top_function: SIGNOFF PARTIAL peregrine_fpi (not signed off): 5 passed; not run: gatesim, size, ...
   ci: pass lane_function: SIGNOFF PARTIAL fpi_lane (not signed off): 5 passed; not run: gatesim, size, ...
   8 passed, 0 failed
