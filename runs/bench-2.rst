bench-2: the testbench with reset_cross and the longer reset sweeps
===================================================================

``signoff run signoff/peregrine_fpi.toml --only lock,design,bench -j 2`` and the same for
``signoff/fpi_lane.toml``, each with its own ``--out``, on the testbench of commit
4567c14 (twelve runs, ``+test=reset_cross +seed=10`` added; ``sweep_ctrl`` steps every
one of 24 cycles and ``sweep_pcs`` takes 40 offsets per reset)::

   PASS  bench  17 of 17 items passed, 238 s     (peregrine_fpi)
   PASS  bench  16 of 16 items passed, 260 s     (fpi_lane)

The same twelve runs pass at gate level in the sign-off runs of lane-route-5 and
top-route-4 (``gatesim`` 24 of 24 items each), and the bench check passes in both
(17 of 17 and 16 of 16). Outside sign-off, ``reset_cross`` also passed on seeds 10 to
18, and ``sweep_pcs`` and ``sweep_ctrl`` on seeds 1 to 4. Mutants were not part of these
runs; both sign-off runs passed their mutant check.

With a reset planted in a copy of the RTL on the register block's count-parity flops,
only ``reset_cross`` failed (``STATUS.crc_error`` read 1 with no event after a core
reset); the other eleven runs passed. The copy was not committed.
