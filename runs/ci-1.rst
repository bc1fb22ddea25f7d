ci-1: CI from a clean clone
===========================

``.ci/run`` ran in a fresh clone of commit 7556c83, with an empty HOME and no build
folder, in 13 min 36 s of wall time (60 min of CPU).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Model tests (pytest)
     - 20 passed
   * - Top: lock, design, bench, mutants
     - PARTIAL, every check run passed
   * - Lane: lock, design, bench, mutants
     - PARTIAL, every check run passed
   * - Lane flow through global placement with its gates
     - passed: no unconstrained endpoint, every constraint matched in func and shift,
       macros legal, supplies connected
   * - ``signoff run --early`` on the placed lane
     - PARTIAL: placement (taps), exceptions, constrained, sdc passed
   * - Top synthesis on the lane's views, ``signoff run --early`` on its netlist
     - PARTIAL: exceptions, constrained, sdc passed
   * - Floorplan and scan check on the lane
     - 20 passed, 0 failed; chain checks not made, since chains are not stitched yet

The clone had no locked limits beside it, so ``lock`` was not applicable there; CI
has them and compares them.
