eco2-1: reset notices at an edge of the receiving clock, and the skew loop's step enable
=========================================================================================

ECO 2 mends two faults of the top's RTL that release 1.3 and speed grade 1228 share. It
is made as patches against release 1.3's sources (``eco/eco2/rtl.patch`` and
``eco/eco2/tb.patch``, applied by ``make eco2-source`` to a copy in ``build/eco2/src``),
so ``rtl/`` and the locked testbench stay as they are. Commits 63143eb (RTL, flow and
configurations) and b994539 (testbench).

Skew loop: the first step after enabling
----------------------------------------

The integrator added ``step_q``, registered on ``clk_half`` from the product with the
gain one half edge before the add, under ``half_phase && enable`` with the enable taken
directly. A ``SKEW_CTRL`` write carried out on the half edge in the middle of a quarter
period therefore gave the step edge the new enable and the old gain's product. The
enable is now registered on the same edge as the step (``step_enable_q``, cleared by
``rst_half_sync_n``), and the integrator adds under ``half_phase && step_enable_q``. The
load keeps its place as the last choice at the integrator's input.

The test, in the last part of the ``skew_preset`` run: with the error at 256,
``SKEW_CTRL`` = 0x0000_0700, ``SKEW_LOAD`` = 0, a read of ``SKEW_ACC`` (0), then
``SKEW_CTRL`` = 0x0000_6401 and three reads, 16 times with one ``clk_ctrl`` half cycle
stretched so that the request is taken in each sixteenth of the quarter period. Every
read must be a multiple of 100. On the RTL with only this mend taken out (scratch copy,
``fpi_skew_loop.sv`` of release 1.3), at both core periods::

   [67116.702 ns] skew_preset: MISMATCH SKEW_ACC reads 1107 after SKEW_CTRL turned the loop on with gain 100 (request at phase 0.406): not a multiple of 100, so a step used another gain
   [65005.437 ns] skew_preset: MISMATCH SKEW_ACC reads 1207 after SKEW_CTRL turned the loop on with gain 100 (request at phase 0.281): not a multiple of 100, so a step used another gain

With ``+keep_going`` 8 of the 16 phases fail at each period (0.406 to 0.843 at
887.784 ps, 0.281 to 0.718 at 813.802 ps), every read 7 over a multiple of 100, and
they are exactly the writes carried out on the half edge in the middle of the quarter
period. With the mend every read is a multiple of 100 (for example 1200, 2400, 3500).

Reset notices taken as data
---------------------------

``fpi_reset_sync`` clears both stages when its pin falls, so ``pcs_rst_in_quarter_n``
fell at the moment ``rst_pcs_n`` fell and reached, through ``link_up``, the D inputs of
``UNDERRUNS``, ``reading``, ``rd_zero``, ``read_select``, the SRAM read enables and the
read pointer, and the status gating of ``fpi_regs``. ``UNDERRUNS`` and ``reading`` are
cleared only by ``rst_core_n``. The same held for ``core_rst_in_pcs_n`` in the write side
and the deframer, whose ``dropped``, frame and overflow events feed the PCS counters,
which only ``rst_pcs_n`` clears. Each notice now passes one register of its receiving
clock behind the synchronizer (``fpi_clock_reset``), so it changes only at an edge of
``clk_quarter`` or ``clk_pcs``, the first or second after the pin falls.

Two other asynchronously asserted outputs feed logic as data and are left as they are:

* ``half_ready_in_ctrl`` in the register port decides only ``request_q`` (through
  ``accept``) and ``ctrl_ack``, one at a time since ``accept`` needs ``request_q`` low and
  the acknowledge needs it high. Either outcome of each is a legal one (a request taken
  before the reset is carried out after it, a blocked acknowledge leaves the request
  pending), and no other register reads the flag.
* ``rst_core_sync_n`` at the dividers, the phase counter and the release counter clears
  the very registers that it reaches, and holds them cleared while the pin is low.

The status gating of ``fpi_regs`` now arrives one or two quarter edges after the pin
falls, while a PCS counter's return to 0 can reach the flags about one quarter period
after it. The PCS flags therefore compare the counts' parity one ``clk_half`` cycle
later (``crc_lsb_q``, ``frame_lsb_q``, ``overflow_lsb_q``), which keeps the gate ahead of
the counts in every case: when the gate takes the second quarter edge, the counts' change
was sampled no earlier than the first.

The check is an RTL assertion, ``pcs_reset_at_quarter_edge`` in ``fpi_clock_reset``: at
each core edge after the quarter logic's release, the read side's copy may differ from
its value at the previous core edge only if ``clk_quarter`` rose in between. A change
within one core cycle after a quarter edge passes unseen. With the notice register taken
out (scratch copy, ``pcs_rst_in_quarter_n`` driven by the synchronizer again), it fires
in the bench's PCS reset runs:

=================  ===========  ===========
Run                887.784 ps   813.802 ps
=================  ===========  ===========
reset_buffer       4312 ns      3998 ns
sweep_pcs          4138 ns      3978 ns
reset_cross        13735 ns     3864 ns
reset_traffic      passes       3822 ns
=================  ===========  ===========

::

   [4312.000 ns] %Error: fpi_clock_reset.sv:217: Assertion failed in peregrine_fpi_tb.dut.u_clock_reset.pcs_reset_at_quarter_edge: the read side's copy of the PCS reset changed between quarter edges

reset_traffic at 887.784 ps is not explained further; the assertion's blind core cycle
after each quarter edge is the likely reason.

The bench and the new timing
----------------------------

On ECO 2's RTL the bench of release 1.3 failed one run (``build/signoff/bench-eco2-pre``)::

   FAIL  bench        16 of 17 items passed, 310 s
           fail run/test=reset_cross,seed=10: BENCH FAIL (1 mismatches), after: [25723.979 ns] reset_cross: MISMATCH STATUS bit 0 reads 1 with no event since it was cleared (STATUS 0x00000005)

``rst_pcs_n`` fell at 25588.589 ns while neither side was reading; at the next quarter
edge the read side started to read and took the reset on the same edge, so it counted an
underrun that the bench, which judged ``reading`` at the pin's fall, did not expect. The
bench now opens a window of two quarter periods and half a core period at the fall: a
buffer read in that window means exactly one underrun, and a read after it fails. With
the notice register delayed by two more quarter flops (scratch copy) this check fails
reset_buffer, reset_cross and sweep_pcs (``the buffer was read at 5187.252 ns, past the
second quarter edge after rst_pcs_n fell at 5177.928 ns``). The monitor's window for words
around a core reset's fall (three ``clk_pcs`` edges) still holds: in zero-delay
simulation the write side sees the reset at the first edge after the fall.

Results
-------

Under the sign-off command, with ``signoff/peregrine_fpi_eco2.toml`` (release 1.4) and
``signoff/peregrine_fpi_1228.toml`` (the grade):

=====================  ==========================  ==========================
Item                   Release 1.4 (887.784 ps)    Grade 1228 (813.802 ps)
=====================  ==========================  ==========================
bench                  12 of 12 runs, 11.5 s       12 of 12 runs, 14.4 s
coverage               486 of 486 lines, 182 of    486 of 486 lines, 182 of
                       182 branches                182 branches (signoff-1228-3)
mutants                29/30, 19/20                29/30, 19/20 (signoff-1228-3)
=====================  ==========================  ==========================

The survivors are the two that ``doc/verification.rst`` lists as not visible at the ports
(``need[2]`` of the deframer stuck at 0, ``u_ctrl_port.start`` stuck at 1). No mutant of
this draw lands in ECO 2's new registers, so the mutant figures say nothing about them;
the scratch runs above stand for that. The four-state run on the patched RTL passes
(``scripts/four_state.py rtl --rtl build/eco2/src/rtl``), and so does the integrator probe
(``make preset-probe``) on it. The reset length chains of ``doc/plan.rst`` grow by one
cycle of the receiving clock (``rst_pcs_n`` 17.8 ns, ``rst_core_n`` 12.8 ns), within the
40 ns minimum.
