ci-12: CI with the regenerated cases
====================================

``.ci/run`` was run from a clean clone of commit 1df8014 with an empty ``HOME`` and an
empty ``build/`` (664 s, beside the grade's sign-off run of the lane at 4 jobs). Since
ci-11, ``scripts/ci.sh`` also generates the cases again and compares them with
``tests/cases`` (step ``cases_regenerated``), and the benches read the cases settled at
both core periods (run cases-1).

.. list-table::
   :header-rows: 1

   * - Step
     - Result (seconds from the start, at its end)
   * - ``eco1_source``, ``model_tests``, ``cases_regenerated``
     - pass (0, 22, 30): ``cases: build/ci/cases equals tests/cases``
   * - ``top_function``, ``lane_function`` (lock, design, bench, coverage, mutants)
     - pass (663, 301)
   * - ``eco1_function``, ``preset_probe``
     - pass (297, 244)
   * - ``lane_place``, ``lane_early``, ``floorplan_check``, ``top_synth``, ``top_early``
     - pass (256, 301, 259, 436, 470)
   * - ``top_function_1228`` (lock, design, bench of ``peregrine_fpi_1228``)
     - pass (563), every bench run, ``short_frames`` included
   * - ``lane_place_1228``, ``lane_early_1228``, ``top_synth_1228``, ``top_early_1228``
     - pass (257, 335, 438, 473)

The run's last line is ``17 passed, 0 failed`` (``real 11m4.776s``). The clone could not
reach the locked files, so the lock check was not applicable in every sign-off step. The
longest step was ``top_function`` (663 s).
