ci-3: CI after the port alignment, the scan port buffers and the top's trunks
============================================================================

``.ci/run`` was run from a clean clone of commit 165a2b2 with an empty ``HOME``. The
lane's placement now drives each ``scan_out`` through a port buffer, and the floorplan
and scan check also asks for a lockup latch at each link between two clocks of a
family.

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
     - 24 passed, 0 failed, 0 not checked; every link between two clocks passes a
       lockup latch (1 link)
   * - ``top_synth``, ``top_early``
     - pass

The run took 17.6 minutes while the top's sign-off run used 5 cores beside it.
