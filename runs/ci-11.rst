ci-11: CI with speed grade 1228's steps
=======================================

``.ci/run`` was run from a clean clone of commit 96bd588 with an empty ``HOME`` and an
empty ``build/`` (started 11:59 UTC, 654 s, beside the sign-off run of the grade's top
at 4 jobs and the grade's flat timing and scan runs). Since ci-10, ``scripts/ci.sh`` runs
the grade's steps beside the release's: the grade's bench on the patched RTL, its lane
through global placement with the flow's gates, and ``signoff run --early`` on the
placed lane and on the top's netlist on the lane's views.

.. list-table::
   :header-rows: 1

   * - Step
     - Result (seconds from the start, at its end)
   * - ``eco1_source``, ``model_tests``
     - pass (0, 3)
   * - ``top_function``, ``lane_function`` (lock, design, bench, coverage, mutants)
     - pass (650, 322)
   * - ``eco1_function``, ``preset_probe``
     - pass (312, 276)
   * - ``lane_place``, ``lane_early``, ``floorplan_check``, ``top_synth``, ``top_early``
     - pass (294, 334, 297, 460, 492)
   * - ``top_function_1228`` (lock, design, bench of ``peregrine_fpi_1228``)
     - pass: ``OPEN bench 16 of 17 items passed, 272 s``, the vector run that
       ``signoff/pending`` lists (567)
   * - ``lane_place_1228`` (``make ci-lane-1228-place``)
     - pass: ``CI: fpi_lane passed`` (291)
   * - ``lane_early_1228``, ``top_synth_1228``, ``top_early_1228``
     - pass: ``SIGNOFF PARTIAL fpi_lane_1228`` (4 passed), the top's synthesis on views
       from the grade's placed lane, ``SIGNOFF PARTIAL peregrine_fpi_1228`` (3 passed)
       (357, 466, 497)

The run's last line is ``16 passed, 0 failed`` (``real 10m53.711s``). The clone could not
reach the locked files, so the lock check was not applicable in every sign-off step. The
longest step was ``top_function`` (650 s).
