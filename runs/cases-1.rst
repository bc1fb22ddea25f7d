cases-1: the generated cases at both core periods, and the grade's short-frame case
=====================================================================================

The cases in ``tests/cases`` were settled by ``model/gen_cases.py`` at the release's
core period only (887.784 ps, a constant of ``model/fpi_buffer.py``). At speed grade
1228 the case ``overflow`` brought a 128-word frame header to the testbench's overflow
window with 138 words free, and the bench stopped on its own fault (run bench-1228-1).
The vector run ``+test=vectors +case=lanes,overflow,bank_swap,skew``, coverage and
mutants were therefore open at the grade.

The model now takes the core period as a parameter (``FpiModel(taps, core_periods)``,
each timing corner carries its period), and the generator settles every case at 887.784
and 813.802 ps, so that one set of cases serves release 1.3 and the grade. The sign-off runs
below read the cases of commit 0d4e73b. The release's runs were made at commit 81be758,
the grade's with the changes to the grade's designs and ``signoff/pending`` that
commit a20cdc9 then recorded.

Model and generator
-------------------

* ``fpi_buffer.py``: ``RELEASE_PERIOD_PS``, ``GRADE_PERIOD_PS`` and ``corners_at()``
  replace ``CORE_PERIOD_PS`` and ``QUARTER_PERIOD_PS``. Each corner holds its core
  period, and ``BufferTiming`` reads one word per quarter period of that corner.
* ``fpi_model.py``: ``deframe`` runs the 18 crossing corners at each period and raises
  ``TimingDependent`` when the frame decisions or the underruns differ between any two.
  It also raises it for a header that is refused while the buffer reads and lacks fewer
  than 8 words (``REFUSAL_MARGIN``) in some corner. The testbench judges such a refusal
  from the reads that it sees on its own ``clk_pcs``, which runs up to 0.2% off 2,560
  ps, and faults when a header comes with 3 words too few to 16 words to spare.
* ``gen_cases.py``: every case is settled at both periods, except ``short_frames``
  (``fpi_cases.case_periods``). The streams stay paced against the read rate at
  887.784 ps, so at 813.802 ps a paced stream is 0.935 times the read rate and runs the
  fill down from its target. ``make cases`` takes ``CASES_OUT`` (default
  ``tests/cases``).
* ``test_model.py``: the generated cases are replayed at their periods, and four tests
  were added: the read spacing at each period, a stream whose last header is refused at
  887.784 ps and fits at 813.802 ps (the two-period model must say so, and a model at one
  period twice must not), the refusal margin (7 words missing is disputed, 8 is not), and
  the idle shares of ``short_frames`` (one more idle cycle in every 71 must fail the
  check). ``make model-test``: 24 passed; ``make model-test-eco1``: 29 passed.

Which case files changed
------------------------

Settled at both periods, seven of the eight cases came out byte for byte as committed,
because none of their headers lies near the overflow boundary at either period. Only
``overflow`` changed:

========================================  =========================================================
File                                      Change
========================================  =========================================================
``overflow/pcs.txt``                      New stimulus (below), 3,093 PCS cycles instead of 2,559
``overflow/dac.txt``                      8,745 rows instead of 7,209
``overflow/regs_after.txt``               ``OVERFLOWS`` 6 to 9, ``FRAMES`` 0x15 to 0x18
``short_frames/*``                        New case of the grade (4 files)
``README.rst``                            The rows of both, the settling at both periods
========================================  =========================================================

The old stimulus (six frames of 96 back to back, then a pattern of long and short
frames) could not hold at both periods. Settled at both, with the header delays that
resolve each disputed header, only 3 frames were still refused, against the 6 that the
case needs. The new stimulus keeps what the case tests (frames refused both with the
read side at rest and while it reads, then a pause and a paced stream) with refusals
that no core period can move: four frames of 96 fill the buffer exactly, then frames of
3, 6, 3, 9, 3 and 12 payload words and one of 96 find it full before reading starts,
where the free space is exact. Two more frames of 96 are refused while it reads, with at
least 9 words missing in every corner. The paced stream after the pause now runs at
1.02 times the release's read rate like the other cases, instead of 0.99. With 0.99 the
new stimulus left a lowest fill of 11 words at 813.802 ps, with 1.02 it leaves 32.

Settling at both periods (``make cases``, with the lowest fill in words over the 18
corners of each period):

================  ==========  ================================  =============  =============
Case              PCS cycles  Frames (good, CRC, bad, refused)  Fill, 887.784  Fill, 813.802
================  ==========  ================================  =============  =============
``workload``      1,803       21, 0, 0, 0                       161            99
``crc_errors``    1,803       16, 5, 0, 0                       161            99
``frame_errors``  1,622       17, 1, 9, 0                       92             46
``overflow``      3,093       24, 0, 0, 9                       173            32
``underrun``      2,313       15, 0, 0, 0                       1              1
``lanes``         525         19, 0, 0, 0                       50             34
``bank_swap``     834         10, 0, 0, 0                       163            144
``skew``          687         6, 0, 0, 0                        169            160
================  ==========  ================================  =============  =============

The case short_frames
---------------------

Review finding S1 left the grade's idle limit for short frames untested. The case holds
FILL_TARGET 256 and 2,240 frames of 3 payload words back to back with one idle cycle in
every 71 (1.40%), then 36 frames of 96 with 64, 64 and 65 idle cycles before them in
turn (39.63%). The limits, from the plan's throughput table of the grade: the read side
takes 307.2 M words/s, a 3-word frame brings 4 words in 5 ``clk_pcs`` cycles and a
96-word frame 128 words in 98, so the PCS may leave 1.70% and 39.79% of its cycles idle
at 2,560 ps, and 1.50% and 39.67% at the bench's slowest ``clk_pcs`` (2.56512 ns). A
design that lost one PCS cycle per frame would fall 0.79 words behind with every short
frame, 1,762 words or 3.4 times the buffer over the stream. The model gives 2,276 good
frames, no refusal and no underrun inside the stream, and a lowest fill of 157 words
over the corners at 813.802 ps. At 887.784 ps the same stream refuses 131 frames (model,
nominal crossings), so the case is written and settled at 813.802 ps alone.
``doc/interface.rst`` now gives the idle limits of both grades in a table.

The bench allows twelve runs and already has twelve, so the case could not get a run of
its own. Tried in ``designs/fpi_lane_1228.json`` as a thirteenth entry::

   FAIL  design       13 of 14 items passed, 12 s
           fail bench/runs: 13 runs (at most 12)

The grade's configurations therefore play it after the four cases of their first vector
run, as ``+test=vectors +case=workload,crc_errors,frame_errors,underrun,short_frames
+seed=9``. Seed 9 makes the bench apply its slowest ``clk_pcs``, 2.56512 ns, where the
case is closest to its limit. The release's runs and ``designs/*.json`` without
``_1228`` are unchanged. The sign-off command offers ``[[extra_bench]]`` in a
configuration for another run of the same bench, which would give the case a run of its
own. That needs a change of ``signoff/*_1228.toml``, which this work did not make.

CI
--

``scripts/ci.sh`` has a step ``cases_regenerated``: ``make cases CASES_OUT=build/ci/cases``
and ``diff -rq tests/cases build/ci/cases``. In a scratch checkout of commit 81be758 it
passed unchanged, and failed once the last digit of line 185 of
``tests/cases/underrun/pcs.txt`` had been changed::

   gen_cases: wrote build/ci/cases/README.rst
   Files tests/cases/underrun/pcs.txt and build/ci/cases/underrun/pcs.txt differ
   rc 1

Sign-off runs
-------------

Each run is ``signoff run CONFIG --only ... -j 3`` with its own ``--out``, one at a
time. The vector case ``overflow`` matched in all four, for example at the grade::

   [23185.976 ns] vectors: case overflow: 8745 dac.txt rows matched, the scoreboard disagreed with the file on 0 samples

and ``short_frames`` at the grade's slowest ``clk_pcs`` (``build/signoff/cases-lane-1228``)::

   [0.000 ns] vectors: clk_core 0.813802 ns, clk_pcs 2.56512 ns from 0.930 ns, clk_ctrl 4.00800 ns from 2.028 ns
   [98909.140 ns] vectors: case short_frames: 54281 dac.txt rows matched, the scoreboard disagreed with the file on 0 samples
   [100222.936 ns] vectors: counter events since the last clear: CRC_ERRORS 0 FRAME_ERRORS 0 OVERFLOWS 0 DROPPED_WORDS 0 UNDERRUNS 1 FRAMES 2276
   BENCH PASS

The one underrun is the end of the last case, where the stream stops. The run took 100
us of the bench's 200 us watchdog and 2.6 s of wall time.

=======================================  ===========================  =====  ==========  =============  =============  ===========
Configuration, ``--only``                Output folder                Bench  Lines       Branches       Mutants        Duration
=======================================  ===========================  =====  ==========  =============  =============  ===========
``fpi_lane.toml``, lock to mutants       ``cases-lane``               16/16  58 of 58    12 of 12       30/30, 18/20   5 min
``peregrine_fpi_eco1.toml``, lock,       ``cases-eco1-bench``         17/17  .           .              .              5 min
design, bench
``peregrine_fpi_eco1.toml``, coverage,   ``cases-eco1-mutants``       .      467 of 467  179 of 179     29/30, 19/20   17 min
mutants
``fpi_lane_1228.toml``, lock to mutants  ``cases-lane-1228``          16/16  58 of 58    12 of 12       30/30, 18/20   14 min
``peregrine_fpi_1228.toml``, lock to     ``cases-top-1228-2``         17/17  467 of 467  179 of 179     29/30, 19/20   19 min
mutants
=======================================  ===========================  =====  ==========  =============  =============  ===========

Bench is the check's items passed (runs, clocks and reset), mutants are all and control.
All five checks passed in each, with ``SIGNOFF PARTIAL`` for the checks that ``--only``
left out. The survivors are those that ``doc/verification.rst`` lists for release 1.3:
4 (``need[2]`` in the deframer's fit check) and 106 (``u_ctrl_port.start``) at the top,
101 and 103 (``rst_half_q_n``) in the lane. A first run of the grade's top
(``cases-top-1228``, 21 minutes, before the seed was added) gave the same figures and
failed only on the three pending rows, under which nothing failed any more::

   FAIL  bench        17 of 18 items passed, 625 s
           fail pending/run/test=vectors,case=lanes,overflow,bank_swap,skew: nothing fails under the pending row ...: remove the row

The rows ``*_1228:bench:run/...``, ``*_1228:coverage:run`` and ``*_1228:mutants:run``
were then removed from ``signoff/pending``.

Release 1.1's top, which CI also runs on these cases, was run the same way
(``signoff run signoff/peregrine_fpi.toml --only lock,design,bench,coverage,mutants -j 3
--out build/signoff/cases-top-1.1``, 13 minutes, at commit a20cdc9): bench 17 of 17,
lines 465 of 465, branches 178 of 178, mutants 29/30 and 19/20 with survivors 4 and 106.

Beside sign-off, the bench binary of ``cases-top-1228`` ran the cases ``overflow``
(at both periods) and ``short_frames`` (at 813.802 ps) with seeds 27, 8, 1, 6, 20, 17,
12, 2 and 9, which give each of the nine ``clk_pcs`` periods that the bench draws, from
2.55488 to 2.56512 ns. All 27 runs printed ``BENCH PASS``.

Before and after
----------------

=======================================  ======================================  ======================================
Figure                                   Before                                  After (this run)
=======================================  ======================================  ======================================
``overflow`` at 887.784 ps               21 good, 6 refused                      24 good, 9 refused
``overflow`` at 813.802 ps               bench fault, 138 words free for 128     24 good, 9 refused, matched
Grade's top, bench                       16 of 17 (bench-1228-1)                 17 of 17
Grade's top, coverage                    not judged                              467 of 467, 179 of 179
Grade's top, mutants                     not judged                              29/30, 19/20
Grade's lane, coverage and mutants       not judged                              58 of 58, 12 of 12, 30/30, 18/20
Lane, release (release-1.3)              30/30, 18/20, 100%, 100%                30/30, 18/20, 58 of 58, 12 of 12
ECO top, release (release-1.3)           29/30, 19/20, 467 of 467, 179 of 179    29/30, 19/20, 467 of 467, 179 of 179
Run at the grade's idle limits           none                                    ``short_frames``, passes at both levels
=======================================  ======================================  ======================================

What was not run
----------------

* The gate-level runs at the grade were not run. Their two rows stay in
  ``signoff/pending`` as they were, and they name the vector run of ``lanes``,
  ``overflow``, ``bank_swap`` and ``skew``. The grade's first vector run now also plays
  ``short_frames`` with ``+seed=9``, so at gate level it is a run that no row names.
* ``short_frames`` has no run of its own, because the bench already has the twelve runs
  that the sign-off command allows (above).
* CI's full run was not started. Its step ``cases_regenerated`` was run in a scratch
  checkout only.
* The gate-level runs of the release's levels on the new ``overflow`` case were not run.
