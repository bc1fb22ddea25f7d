bench-eco1-2: the preset test's reset cases and the integrator probe
=====================================================================

The preset run of ECO 1 (``+test=skew_preset +seed=5``) gets the specification's reset
rules applied to ``SKEW_LOAD``, and a probe outside sign-off watches the integrator on
the patched RTL. Both come from ``eco/tb.patch``: the run's new cases in
``tb/peregrine_fpi_tb.sv``, and the probe as ``tb/preset_probe_tb.sv``, run by ``make
preset-probe`` (``scripts/preset_probe.sh``).

What was added
--------------

The sign-off bench, still judging at the ports only:

* ``rst_core_n`` at 48 offsets through a load, half a core period apart, from 3.0 to
  23.9 ns after the request. The load is carried out again after each reset,
  and ``SKEW_ACC`` is checked exactly after each, the taps after every fourth.
* ``rst_ctrl_n`` alone in each of the 12 ``clk_ctrl`` cycles of a load and at its
  acknowledge, then ``rst_ctrl_n`` with ``rst_core_n`` at the same 13 points. The first
  access after each reset is raised in the first ``clk_ctrl`` cycle after it ends, a read
  of ``SKEW_ACC`` after the even points and a load after the odd ones. ``SKEW_ACC`` and
  ``TRIM_B0`` to ``TRIM_B3`` are checked exactly after each.
* An abandoned ``SKEW_LOAD`` keeps two outcomes, the old value and the loaded one, until a
  read of ``SKEW_ACC`` shows which. Before this change the bench stopped on such a write
  (``an abandoned write ... leaves a state the bench does not track``).

In the run, the load abandoned in ``clk_ctrl`` cycle 0 kept the old value and those
abandoned from cycle 2 on had been carried out, for example::

   skew_preset: rst_ctrl_n in clk_ctrl cycle 0 of a load of -176608 over 176592: SKEW_ACC 176592, abandoned before it was carried out; ...
   skew_preset: rst_ctrl_n in clk_ctrl cycle 2 of a load of 510624 over -518800: SKEW_ACC 510624, carried out before the reset; ...
   skew_preset: rst_ctrl_n with rst_core_n, in clk_ctrl cycle 2 of a load of 445088 over -453264: SKEW_ACC 0, the reset clears the integrator; ...

Why the probe is not in the sign-off bench
------------------------------------------

Watching the integrator's registers from the sign-off bench is not allowed there. A
reference to ``dut.u_skew_loop`` in a scratch copy of the bench fails the sign-off
command's design check::

   FAIL  design       13 of 14 items passed, 9 s
           fail bench/inside: 1 places where the bench reaches inside the design: build/eco1/src/tb/peregrine_fpi_tb.sv:106 dut.u_skew_loop

The integrator's registers also carry a different name at each level, read in the
netlists of release 1.2: ``u_skew_loop.acc_q`` in the RTL,
``\u_skew_loop.skew_acc[N]$_SDFFE_PP0P_`` (DFFHQNx1, inverted output) in the synthesized
netlist and ``\u_skew_loop.skew_acc[N]$_SDFFE_PN0P_`` (SDFHx1 scan flops, inverted
output) in the final one. The probe therefore runs beside sign-off, on the RTL only, in a
top of its own (``preset_probe_tb``) that holds the bench and reads the skew loop's
registers and inputs and each odd lane's ``trim_coef_q``. It is not run under
``gatesim`` or the mutant check.

The probe and its faults
------------------------

``make preset-probe`` builds the bench with Verilator as the sign-off command does, runs
``+test=skew_preset +seed=5`` and needs both ``BENCH PASS`` and ``PROBE PASS``. On the
patched RTL (``make preset-probe``, commit de6c159)::

   BENCH PASS
   PROBE loads 194: 10 on a step edge with a step, 184 on other edges (8 of them between steps with the loop enabled), 4 with a reset on the same edge
   PROBE tap change timed after 151 loads: 5 to 5 clk_half edges after the load
   PROBE PASS
   preset_probe: PASS

Each check was seen to fail once on a copy of ``build/eco1/src`` outside the repository,
with one fault put in by hand. None of the copies was committed.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Fault (in ``fpi_skew_loop`` unless noted)
     - First failing line
     - Check, time
   * - The step of the load's edge added: ``{load_value, 4'b0000} + step_q`` on a step
       edge
     - ``integrator -114113 on the load's clk_half edge, expected exactly -114688 (a step
       edge, its step 575, integrator -494143 before)``
     - probe, 20,463 ns
   * - The taps two ``clk_half`` edges (a quarter period) late: two more registers after
       ``tap_d*_q``
     - ``the odd lanes' taps changed 7 clk_half edges after the load, over three quarter
       periods (6)``
     - probe, 14,318 ns
   * - The load taken during reset: ``load`` tested before ``rst_half_sync_n``
     - ``integrator 15648 after a clk_half edge in reset that also carried a load,
       expected 0``
     - probe, 42,810 ns
   * - ``rst_ctrl_n`` clears the integrator (in ``peregrine_fpi``, the skew loop's reset
       is ``rst_half_sync_n && rst_ctrl_sync_n``)
     - ``SKEW_ACC reads 0 after a SKEW_LOAD of -176608 with the loop enabled, none of the
       specified outcomes``, with outcomes 176592 and -176608 listed
     - sign-off bench, 48,142 ns, at the first new ``rst_ctrl_n`` case

The last row's message is the bench's own for a read that matches no open outcome of a
load. The loop was stopped there, and the two outcomes listed with it are the old value
and the loaded one. With ``+keep_going`` the bench ran on past the first mismatch on the
first three copies. On the step copy it found 8 mismatches and on the reset copy 4, all
of them the probe's, through the whole run, so the sign-off bench alone passes there. On
the late-taps copy it stopped at its limit of 40 mismatches at 37.9 us, all of them the
probe's, so the sign-off bench reported nothing of its own up to that point.

Run times
---------

``make bench-eco1`` with ``SIGNOFF_JOBS=4`` on commit de6c159, after ``make
eco1-source`` applied the new ``eco/tb.patch`` cleanly::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        17 of 17 items passed, 502 s
   SIGNOFF PARTIAL peregrine_fpi_eco1 (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Most of the 502 s is the bench's C++ build. The run's own times, from Verilator's report
at the end of each log (wall times vary with the machine's load):

==================================  ==================  ==================
Run                                 Before (3b62486)    After (de6c159)
==================================  ==================  ==================
``+test=skew_preset +seed=5``       45 us, 2.05 s       66 us, 1.67 s
All twelve runs                     16.9 s              11.2 s
``make preset-probe``, the run      .                   66 us, 3 s
``make preset-probe``, the build    .                   6.4 min on two threads
==================================  ==================  ==================

The preset run gains 21 us of simulated time, which is about 1 s at the speed of the
first sign-off run, so the twelve runs stay well under the sign-off command's 40 s.

Coverage and mutants
--------------------

``make mutants-eco1`` with ``SIGNOFF_JOBS=4`` on commit 77b4e35 (the bench of de6c159),
19.9 minutes::

   PASS  coverage     3 of 3 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 1187 s
           note: survivor 4 (all): rtl/top/fpi_deframer.sv:52: u_latency_buffer.u_deframer.need[2] stuck at 0 ...
           note: survivor 106 (control): rtl/top/fpi_ctrl_port.sv:108: u_ctrl_port.start stuck at 1 ...

Lines and branches are covered in full (467 of 467 and 179 of 179). The mutant draws give
29 of 30 and 19 of 20, with the two survivors that the verification plan already lists.
No mutant of this draw lands in the new load logic (the load's branch in
``fpi_skew_loop`` or ``skew_load`` in ``fpi_regs``), so the mutant check says nothing
about the new cases, and the four hand-made faults above stand in for it.

What was not run
----------------

The new cases of the sign-off bench have not run at gate level: this worktree built no
netlist, so ``gatesim`` on the synthesized and the final netlist waits for the next
``make signoff``. The probe does not run on either netlist, for the reasons above, and
``make preset-probe`` is not part of ``scripts/ci.sh``, whose time it would lengthen by its
build. ``make preset-probe`` itself passed from the worktree on commit de6c159, with the
lines given above.
