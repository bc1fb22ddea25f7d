bench-1228-1: the testbench at speed grade 1228
===============================================

``signoff run signoff/peregrine_fpi_1228.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/bench-top-1228`` at commit 0cd9c18, on the patched sources of
``make eco1-source`` (``rtl/`` with ``eco/rtl.patch``, the bench ``tb/`` with
``eco/tb.patch``), each run with ``+period_ns=0.813802``. The grade's RTL has no patch of
its own (run study-1228-1). The run took 14 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   ERROR coverage     1 of 2 items passed, 547 s
           error run: run test=vectors,case=lanes,overflow,bank_swap,skew of peregrine_fpi_tb does not pass: BENCH FAIL (1 mismatches), after: [17045.085 ns] vectors: MISMATCH bench: frame header at the overflow boundary (138 words free, frame of 128); ...
   OPEN  bench        16 of 17 items passed, 548 s
           fail run/test=vectors,case=lanes,overflow,bank_swap,skew: BENCH FAIL (1 mismatches), ... [open: ...]
   ERROR mutants      0 of 1 items passed, 807 s
           error run: with no mutant on, run test=vectors,case=lanes,overflow,bank_swap,skew of peregrine_fpi_tb does not pass on the RTL as Yosys reads it: ...
   figures: bench_dac_samples_per_cycle=8 bench_workload_start_ns=6548.6 bench_workload_end_ns=13585 bench_max_read_to_dac_cycles=17
   SIGNOFF FAIL peregrine_fpi_1228 (not signed off): 2 passed; failed: coverage, mutants; open: bench; ...

Eleven of the twelve runs pass, and so do the bench's checks of the clocks it applied
(``clk_core`` 0.814 ns, ``clk_pcs`` 2.556 to 2.566 ns, ``clk_ctrl`` 3.992 to 4.002 ns)
and of the reset. The workload run prints::

   [0.000 ns] workload: clk_core 0.813802 ns, clk_pcs 2.55744 ns from 2.410 ns, clk_ctrl 4.00000 ns from 1.185 ns
   [6635.728 ns] workload: DAC row launches the outputs of a slice 14 core cycles after its read edge slot, read to DAC 17 cycles
   FIGURE dac_samples_per_cycle 8.00
   FIGURE max_read_to_dac_cycles 17
   BENCH PASS

So the grade keeps 8 samples per core cycle and 17 cycles from buffer read to DAC
pins, against the bound of 22 (findings S1 and S3 in ``doc/design_review.rst``).

Misses
------

* The vector run ``+test=vectors +case=lanes,overflow,bank_swap,skew`` fails in the case
  ``overflow``::

     [14389.078 ns] vectors: playing 2559 clk_pcs cycles of pcs.txt against 7209 rows of dac.txt
     [17045.085 ns] vectors: MISMATCH bench: frame header at the overflow boundary (138 words free, frame of 128)

  The case was written by ``model/gen_cases.py`` for the release's core period, and at
  813.802 ps a 128-word frame header arrives with 138 words free, inside the bench's own
  window around the overflow boundary, where the bench stops with its own fault. The
  cases ``bank_swap`` and ``skew`` after it do not run at the grade. The bench and its
  cases are held as released; ``signoff/pending`` lists the run.
* Coverage and mutation testing need every run to pass, so both stop on the same run
  before they judge anything. ``signoff/pending`` lists both (rows added after this
  run, so the run above shows them as errors, not as open items). No mutant has been
  judged at the grade, and no coverage figure exists for it.

The lane's bench at the grade is part of the lane's sign-off run (signoff-1228-1).
