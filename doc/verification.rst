Peregrine-FPI verification
==========================

The top-level testbench ``peregrine_fpi_tb`` (``tb/peregrine_fpi_tb.sv`` with the helper
package ``tb/fpi_tb_pkg.sv``) drives ``peregrine_fpi`` as its only instance, ``dut``, and
checks it against the interface specification alone. It reads no signal inside the design.
The one view it has below the ports is the read count that the SRAM model publishes in
``fpi_sram_probe_pkg``, from which it learns the quarter edge at which each buffer word is
read. The lane partition is tested where it stands, as ``dut.u_lane_0`` to ``dut.u_lane_7``.

Bench structure
---------------

The bench runs ``clk_core`` at the period given by ``+period_ns``, ``clk_pcs`` at 2.56 ns and
``clk_ctrl`` at 4.0 ns. The two outside clocks get their own phase offsets and a period
deviation of up to 0.2%, both drawn from ``+seed``, so that every seed meets the
synchronizers at other phases. In release 1.4 the last part of ``+test=skew_preset``
also stretches one half cycle of ``clk_ctrl`` by up to a quarter period before each of
its requests, to place the request in a chosen part of the quarter period. ``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is
raised only in the test-mode phase of ``+test=sweep_ctrl``.

Every run begins with all three resets asserted together for the minimum 40 ns and released
in a seed-dependent order. Nothing is judged before that reset has acted, so the same runs
serve a netlist that starts from a random state.

=======================  ====================================================================
Part                     What it does
=======================  ====================================================================
PCS driver and monitor   Sends frames with gaps, loose words, random idle data and every kind
                         of error. The monitor decodes the words at the pins as the
                         specification describes and keeps the committed buffer words, the
                         CRC, frame, overflow, dropped-word and frame counts, and the flags.
Buffer model             Takes one read edge from each change of the SRAM probe count (three
                         macro reads per word). Each read takes the next committed word, or
                         zeros for a bad-CRC frame. It checks that reading starts only at the
                         fill target, never reads an uncommitted or old word, and never stops
                         while published words remain.
Sample scoreboard        Applies the branch and trim formulas of the specification to the
                         read stream, lane by lane, and compares every DAC sample. It finds
                         the read-to-DAC latency once per run from the first data and holds
                         it fixed afterwards.
Bank swap locator        Searches the swap window of every ``BANK`` write for the single
                         sample index n0 (a multiple of 4) at which every lane changes bank.
Skew source and model    Drives ``dac_skew_err`` right after each quarter edge, found from
                         ``dac_sync``, and holds each word for four core cycles. It integrates
                         the same words, computes the Lagrange taps and follows the odd lanes
                         as their taps change.
Register host and model  Runs the four-phase handshake with a watchdog on every transfer and
                         checks every read against a model of the register map. Where a value
                         crosses between clocks, the read must hold a value that the model
                         held between the request and the acknowledge. Once ``ctrl_ack`` is
                         high, the host inverts ``ctrl_we``, ``ctrl_addr`` and ``ctrl_wdata``
                         while ``ctrl_req`` is still high, as the protocol allows.
=======================  ====================================================================

The scoreboard works 400 core cycles behind the design, so that a bank swap and its
acknowledge are both known when the outputs around it are checked. Outputs that depend on
coefficients the bench has not written are left out, except where their inputs are zero and
the output must then be 0. Outputs are also left out from a core reset until 56 core cycles
after it ends, which covers the specification's flush of TAPS + 4 samples.

A run passes when its last line is ``BENCH PASS``. The first mismatch prints the time, the
expected and the actual value, then ``BENCH FAIL``, and stops the run through ``$error``.
Each run has a watchdog of 200 us of simulated time, and every wait inside it has its own.

Running the bench
-----------------

You build the bench with Verilator from the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module peregrine_fpi_tb \
     rtl/fpi_pkg.sv rtl/cells/*.sv rtl/lane/*.sv rtl/top/*.sv sim/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/*.v tb/fpi_tb_pkg.sv tb/peregrine_fpi_tb.sv

and start each run from the project root with its plusargs, followed by ``+period_ns``.
The vector runs read ``tests/cases/``.

==================  =============================================================================
Plusarg             Meaning
==================  =============================================================================
``+test=NAME``      Scenario group, one of the names in the table of runs
``+seed=N``         Random seed for clock phases, data, lengths, gaps and reset times
``+case=A,B``       Reference-model cases played by ``+test=vectors``, in order
``+period_ns=P``    ``clk_core`` period
``+keep_going``     Print up to 40 mismatches before stopping, for diagnosis
``+verbose``        Print the fit of every latency tried during alignment
``+trace_ctrl``     Print the register port at every ``clk_ctrl`` cycle
==================  =============================================================================

Runs
----

R1 to R8 and P1 to P5 are the findings of the design review. Cases 1 to 4 are the reset and
target cases listed under the table.

==================================================================  ============================================================  ===================================
Run                                                                 What it checks                                                Covers
==================================================================  ============================================================  ===================================
``+test=workload +seed=1``                                          Sustained frames of 72 to 96 words carrying three tones and   Throughput, latency, bank swap,
                                                                    noise, every lane loaded in both banks, phase A trim for a    skew loop tracking, R7
                                                                    delay of 1 - 600/4096 sample, the skew loop tracking a
                                                                    drifting error. Bank 0 is loaded in mid-stream with one
                                                                    refused write to the active bank and writes to taps past
                                                                    TAPS, then swapped in. Prints the samples per core cycle
                                                                    over the window after the buffer filled.
``+test=vectors +case=workload,crc_errors,frame_errors,underrun``   Plays each case's ``regs.txt`` and ``pcs.txt`` and compares   Reference model, CRC and frame
                                                                    the DAC output with ``dac.txt`` row by row from the first     errors, underrun
                                                                    read of buffer word 0, and the scoreboard with the file.
                                                                    Reads ``regs_after.txt`` at the end.
``+test=vectors +case=lanes,overflow,bank_swap,skew``               As above. ``bank_swap`` writes ``regs_mid.txt`` in            Reference model, saturation,
                                                                    mid-stream and checks the rows around the located swap        overflow, bank swap, R7
                                                                    against ``dac_swap.txt`` and ``dac_new.txt``. ``skew``
                                                                    drives ``skew.txt`` before the stream.
``+test=frames +seed=2``                                            Frames of every legal length with gaps, loose words and       Case 2, CRC and frame errors,
                                                                    back-to-back frames. A stream with a quarter of its frames    register collisions,
                                                                    broken in the CRC, a payload bit or a reserved header bit,    ``CRC_ERRORS``, ``FRAME_ERRORS``,
                                                                    with no break in reading. Lengths 0, 1, 2, 4, 95, 97, 99 and  ``DROPPED_WORDS`` and ``FRAMES``
                                                                    65535. Frames cut by a frame start after 0, 1, 20, 47 and 48  past 256
                                                                    payload words. W1C of ``STATUS``. ``FRAMES`` read 16 times
                                                                    while short frames commit. A W1C of ``crc_error`` swept over
                                                                    16 arrival times of a CRC error. 1,100 valid words without a
                                                                    frame start after reset, which are dropped. 600 headers,
                                                                    each cut at once by a header of length 0. 560 back-to-back
                                                                    frames of 3 payload words, every second one with a bad CRC.
``+test=buffer +seed=3``                                            ``FILL_TARGET`` written as 0, 1, 2, 383, 384, 385, 416, 511   Case 4, underrun, overflow, target
                                                                    and 200. A target of 1. Underrun and refill. ``FILL_LEVEL``   clamp, R1, exact fit, ``OVERFLOWS``
                                                                    at rest. Three 128-word frames with a target written as 416.  past 128
                                                                    Back-to-back bursts until frames are refused. Long frames
                                                                    committed 2 to 20 words below the target, and 12 to 47 words
                                                                    before the buffer runs empty. 380 words at rest below a
                                                                    target of 384, then a 128-word frame, a header 4 words too
                                                                    long for the 4 words left, a frame that fills the buffer to
                                                                    exactly 512 words, and 151 refused headers.
``+test=bank +seed=4``                                              Random coefficients at full scale, so that both roundings     Bank swap, refused write, BANK then
                                                                    saturate. Five swaps in mid-stream, a write of the current    COEF ordering
                                                                    bank, a coefficient write right after a swap (which must
                                                                    reach the new shadow bank), a refused write and its flag,
                                                                    taps past TAPS, and a random phase A trim.
``+test=skew +seed=5``                                              Constant errors with gains 16, 200, 1, 255, 40 and 0, each    R7, TRIM_B taps
                                                                    read back through ``SKEW_ACC`` during and after integration,
                                                                    both clamps and rounding of negative steps, ``TRIM_B0`` to
                                                                    ``TRIM_B3``, ``SKEW_ERR``, register bit masks, and the odd
                                                                    lanes' output while the taps move.
``+test=reset_buffer +seed=6``                                      ``rst_pcs_n`` alone, ``rst_core_n`` alone, and both in each   R2
                                                                    release order, with the buffer empty, at its target and near
                                                                    512 words. After each, no read may happen before new frames,
                                                                    and the flags and counters must match.
``+test=reset_traffic +seed=7``                                     Each reset alone in mid-stream. A frame start and a register  Cases 1 and 3, each reset alone,
                                                                    request in the first cycle after each reset ends. A core      first access after a reset,
                                                                    reset that ends in mid-frame. A write issued while            interrupted coefficient writes
                                                                    ``rst_core_n`` holds the register block. A core reset in
                                                                    mid-transfer. Coefficient writes to the shadow bank that a
                                                                    core reset interrupts in five phases, the last one checked
                                                                    in the output, and writes to bank 0 that the reset makes the
                                                                    active bank, which must then be refused.
``+test=sweep_ctrl +seed=8``                                        40 ns resets of ``rst_ctrl_n``, ``rst_core_n`` and both,      Minimum-length resets, case 3,
                                                                    started in each of 24 ``clk_ctrl`` cycles of a register       register port handshake, P3, test
                                                                    write. Test mode with ``scan_en`` at 0, in which register     mode
                                                                    reads and writes, a W1C and a refused coefficient write must
                                                                    work.
``+test=sweep_pcs +seed=9``                                         40 ns resets of ``rst_pcs_n``, ``rst_core_n`` and both,       Minimum-length resets, R2, P1,
                                                                    each started at 40 ``clk_pcs`` offsets of a 6-word frame,     buffer crossing, ``UNDERRUNS``
                                                                    from its header to past its last read. Each is followed by a  past 128
                                                                    new frame that must be read and a read of ``FRAMES``. 130
                                                                    frames of 3 payload words, each read out to an underrun.
``+test=reset_cross +seed=10``                                      Each reset alone, then all three together, for 40 ns while    Resets in full traffic, counter
                                                                    frames with bad CRCs arrive, the buffer is read, the skew     and flag crossing, ``BANK``
                                                                    loop integrates and register reads are in flight.             handshake, first access after a
                                                                    ``rst_pcs_n``, ``rst_core_n`` and both, started at 26         reset, P3
                                                                    ``clk_pcs`` offsets of a frame with a bad CRC, each followed
                                                                    by reads of ``STATUS`` and ``CRC_ERRORS``. ``rst_core_n``
                                                                    started in each of 16 ``clk_ctrl`` cycles of a ``BANK``
                                                                    write. A write raised in each of the first 4 ``clk_ctrl``
                                                                    cycles after ``rst_ctrl_n`` ends and the first 12 after
                                                                    ``rst_core_n`` ends.
==================================================================  ============================================================  ===================================

The cases named in the table are these:

1. A core reset that ends in mid-frame commits no part of that frame. Nothing is stored until
   a frame start after both resets have ended, and the next frames start at column 0.
2. A frame with a bad CRC keeps the buffer's delay. The bench checks the position of every
   later sample against its read edge, not only the order.
3. ``ctrl_ack`` does not rise while the register block is held in reset, and a transfer that
   a core reset interrupts is acknowledged once and leaves the written value.
4. With 128-word frames and a target written as 416, the register reads 384 and reading
   starts at 384 words.

Every run checks these rules wherever they apply: the read-to-DAC latency is fixed and at most
the specification's 22 core cycles, ``dac_sync`` marks every read edge and comes every fourth
cycle, each word of a frame is read once and in order, ``ctrl_rdata`` holds while ``ctrl_ack``
is high, and ``ctrl_ack`` rises only for a pending request and never while ``rst_ctrl_n`` is
low.

Figures
-------

==============================  ========  ==================================================
Figure                          Value     Run
==============================  ========  ==================================================
``max_read_to_dac_cycles``      17        every run
``dac_samples_per_cycle``       8.00      ``+test=workload +seed=1``
``workload_start_ns``           6920.2    ``+test=workload +seed=1``
``workload_end_ns``             14425.2   ``+test=workload +seed=1``
==============================  ========  ==================================================

The workload figures bound the window over which its activity stands for normal operation.
All twelve runs take about 17 s together on Verilator, one after another, and up to 21 s on a
busy machine.

Scan shift and four-state runs
------------------------------

``scripts/scan_shift.py`` traces every chain of a netlist from ``scan_in`` to ``scan_out``
through SI and QN, lockup latches, buffers and inverters, and at the top through each
lane's chain. It fails on a broken or forked chain, a chain that ends on another port, a
chain count other than 4 (lane) or 40 (top), a scan flop that is on no chain, a plain flop
that is neither a synchronizer stage nor one of the top's two divider flops, and a top chain on another clock than its family. It
then shifts a random pattern of twice the longest chain plus 64 bits through all chains at
once in Icarus at 5 ns, and each ``scan_out`` must return its input after exactly its
length, inverted by the traced parity, with no X or Z once the chain is full.

.. code-block:: sh

   scripts/scan_shift.py LANE.v --out build/scan-sim/lane
   scripts/scan_shift.py TOP.v --lane LANE.v --out build/scan-sim/top

The cell models are generated from the kit's RVT files under all three threshold names,
with 20 ps on flop and latch outputs to avoid zero-delay races behind clock buffers.

``scripts/four_state.py rtl`` (or ``gates`` with the final netlists) runs
``tb/four_state_tb.sv``. Every register starts unknown and every input is held at a
known value. The three resets are held for the specification's 40 ns and released. After
100 ns of settling, ``dac_sync``, ``ctrl_ack`` and ``ctrl_rdata`` must be known in every
cycle for 3 us, which includes a read of every register. The time at which ``dac_data``
becomes fully known is printed and not judged.

===========================================  ==========================================  ==========
Run (netlist)                                Result                                      Time
===========================================  ==========================================  ==========
Scan, lane (placed, 3_5_place_dp)            4 chains of 420, 420, 420, 418 flops, pass  77 s
Scan, lane (final, lane-route-2)             4 chains of 420, 420, 420, 418 flops, pass  2 min
Scan, top (trial stitch, placed)             40 chains, longest 420, pass                20 min
Scan, top (final, top-route-1)               40 chains, longest 420, pass                18 min
Four-state, RTL                              no unknown control output, pass             10 s
Four-state, gates (trial)                    no unknown control output, pass             4 min
Four-state, gates (final, top-route-1)       no unknown control output, pass             4.5 min
Scan, lane (final, lane-route-3)             4 chains of 420, 420, 420, 418 flops, pass  2 min
Scan, top (final, top-route-2)               40 chains, longest 420, pass                18 min
Four-state, gates (final, top-route-2)       no unknown control output, pass             5 min
===========================================  ==========================================  ==========

The top's trial runs above used a stitch of the top's earlier placement made with the
flow's stitch script outside the flow. The final runs read the sign-off netlists of
lane-route-2 and top-route-1, and then of lane-route-3 and top-route-2. On top-route-2
the top's run first failed on the two divider flops, which are left out of scan since
that run; the script now accepts them by name. Icarus 13 miscounts ``$countones`` of an expression, so the buffer's
Gray-step assertions fire falsely in these runs. The runner lists those messages and
fails on any other. In the RTL run an ``if`` on an unknown condition takes its else
branch, so some unknowns can be hidden there; the gate run does not have that gap.

Flat timing and clock figures
-----------------------------

The sign-off command times each level alone, with the lane as its Liberty view at the
top. ``scripts/flat_timing.tcl`` times the routed hierarchy flat in OpenSTA. It links the
lane's and the top's final netlists from sign-off, reads the top's SPEF and one copy of
the lane's SPEF under each of ``u_lane_0`` to ``u_lane_7``, and reads
``constraints/peregrine_fpi.sdc`` with the clock tree built. Cells and nets carry 5%
derates, and the SRAM, which has a typical view only, carries 10%. You run one mode at
one corner in each session:

.. code-block:: sh

   SIGNOFF_MODE=func FLAT_CORNER=SS sta -no_init -exit scripts/flat_timing.tcl

``python3 scripts/clock_figures.py --run`` runs the four sessions one after another and
then judges the clock figures. It writes them to ``build/flat_timing/clock_figures.json``.

=================================================  =============================  ==========
Figure                                             Registers                      Limit (ps)
=================================================  =============================  ==========
Insertion, ``clk_core``                            lane flops                     595
Insertion, ``clk_half``                            lane flops                     714
Insertion, ``clk_quarter``                         top flops, and with the SRAM   714
                                                   read clocks
Skew within each clock                             the same sets                  100
Launch minus capture arrival, for each pair        every crossing register pair   100
among ``clk_core``, ``clk_half``, ``clk_quarter``
=================================================  =============================  ==========

A session fails on a missing input, an unlinked instance, a loaded net without
parasitics, a missing report or negative slack. The figures script fails on a figure over
its limit, on a clock or a pair of clocks with no register, and on a missing report. In
both modes the paths across the lane boundaries are the worst paths to the registers and
ports that the lanes' data pins reach, because a search through the lane pins did not
end (20 minutes in shift mode, 27 in func mode). Skew uses the late arrival at both ends,
so OCV is not counted as skew, and the plan's split of each limit between the top and the
lane is not measured separately.

``scripts/utilization.tcl`` (openroad) reads each level's final database. It reports the
utilization against the starting figure plus 10 points, the channels between lanes
against 12 um, and the SLVT share of standard cells at each level and for the whole
design against 35%. Taps, fill, decaps and endcaps are left out, and macros count in the
area only. The constraints set no limit on clock-path slew, so no clock slew script is
needed.

On the routed hierarchy of lane-route-2 and top-route-1 (run flat-1), worst setup at
SS was −87.4 ps, on scan paths across the die into lane 7. On lane-route-3 and
top-route-2 (run flat-2), func mode at SS passes (setup +5.1 ps, hold +5.5 ps), and
insertion and skew at lane flops meet their limits in both modes (core 546.0 and 60.0
ps, half 587.2 and 56.7 ps in func at SS; core 576.4 and 91.7 ps in shift). Open: hold
at FF from ``dac_skew_err`` (−4.8 ps), hold in shift from ``scan_en`` into the gearbox
(−103.3 ps at SS), and the SRAM read clock of ``u_sram_g3_c2``, which is 110.7 ps
from the quarter flops and 142.2 ps from a core flop it meets at SS. On lane-route-5
and top-route-5's ECO layout (run flat-5), func mode passes at SS and FF (setup +46.9
ps, hold +5.3 ps), every insertion, skew and crossing figure meets its limit (the quarter
clock with its SRAM read clocks 80.3 ps at SS, the worst crossing −62.3 ps), and shift
mode misses hold at SS by 3.6 ps on ``dac_skew_err[2]`` (then open, in ``signoff/pending``).

ECO stage
---------

A routed level is repaired by the ECO stage (``make lane-eco``, ``make top-eco``). It
runs ``flow/scripts/eco.tcl`` on the level's ``6_final.odb`` in the flow's own
environment and writes the ``eco`` variant, from which the flow's final report and GDS
are made. The script reads the slow and fast libraries, the level's SDC in functional
mode with the built tree, and one SPEF for each corner. It stops when a file or corner
is missing or when a SPEF leaves a routed net without parasitics. Setup and hold are
reported at each corner before the repair, from that SPEF, and after it, from a new
extraction of the repaired layout. The repair resizes cells, steps drivers to a slower
threshold and, where setup allows, puts delay cells in front of register inputs. Only
the changed nets are routed again. The stage fails when detailed routing or antenna
checks end with violations, and when negative slack is left, unless you set
``ECO_ALLOW_NEGATIVE=1``; the figures are then printed and the database is still
written. It was seen to fail on a missing SPEF, a partial SPEF, a session without the
fast corner, and negative slack.

On lane-route-1 it ran to GDS and left setup −13.6 ps and hold −7.1 ps at SS, because
every delay cell that closed a hold miss on a half input register cost more setup than
the path had. On lane-route-2 it stopped after routing with "the design has unrouted
nets", and the lane's sign-off stays on the base layout.

ECO 1 (releases 1.2 and 1.3)
----------------------------

The design of release 1.2, and of release 1.3, is release 1.1's RTL with ``eco/rtl.patch`` applied, and its
bench is this bench with ``eco/tb.patch`` (``make eco1-source`` writes both into
``build/eco1/src``). ``designs/peregrine_fpi_eco1.json`` names the patched files and the
released ones beside them, and ``signoff/peregrine_fpi_eco1.toml`` runs the sign-off
command on them (``make bench-eco1``, ``make mutants-eco1``). The twelve runs are those of
release 1.1, except that the skew run also runs the preset test:

===================================  ==========================================================  ====================
Run                                  What it checks                                              Covers
===================================  ==========================================================  ====================
``+test=skew_preset +seed=5``        The skew run above, then the integrator preset.             R7, TRIM_B taps,
                                     ``SKEW_LOAD`` reads 0. The firmware sequence twice in the   E1 to E3, the
                                     stream, with ``SKEW_ACC``, ``TRIM_B0`` to ``TRIM_B3`` and   reset rules for
                                     the odd lanes checked exactly. Save and restore for m       ``SKEW_LOAD``,
                                     reached by the loop, for loaded m and at both clamps
                                     (acc 2048 and 0x10000 among them). 18 loads with the loop
                                     enabled, at the request phases that the seed's clocks
                                     give (8 at 1.1264 GHz), and at both clamps, each read
                                     back as the load followed by every later word once, on the
                                     step edge and on the other half edge. Loads of 0x8000,
                                     0x7FFF and 0xFF00 held exactly. A load as the first access
                                     after ``rst_core_n``, and ``rst_core_n`` pulsed in each of
                                     12 ``clk_ctrl`` cycles of a load and at 48 offsets half a
                                     core period apart. ``rst_ctrl_n`` alone, and with
                                     ``rst_core_n``, in each of 12 ``clk_ctrl`` cycles of a
                                     load and at its acknowledge, each followed by a read of
                                     ``SKEW_ACC`` or a load in the first ``clk_ctrl`` cycle
                                     after the reset. ``SKEW_ACC`` and ``TRIM_B0`` to
                                     ``TRIM_B3`` are checked exactly after every reset.
                                     In release 1.4 (``eco/eco2/tb.patch``), ``SKEW_CTRL`` then  one ``SKEW_CTRL``
                                     turns the loop on with gain 100 over gain 7, 16 times       value per step
                                     with the error at 256 and ``clk_ctrl`` moved so that the
                                     request is taken in each sixteenth of the quarter period.
                                     Each of the three reads of ``SKEW_ACC`` that follow must
                                     be a multiple of 100, within the steps that the quarter
                                     edges since the write and the last read allow.
===================================  ==========================================================  ====================

A ``SKEW_LOAD`` write keeps one possible outcome for each error word captured around it
until a read of ``SKEW_ACC`` with the loop stopped shows which one happened, and the odd
lanes are not checked in between. The preset test fails on release 1.1's RTL at the first
firmware load (``SKEW_ACC reads 164929 ... model 107184``). The patched model's tests run
with ``make model-test-eco1``.

A ``SKEW_LOAD`` that ``rst_ctrl_n`` abandons may already have been carried out, because
the register block takes the command as soon as the request has crossed into the half
domain. The bench then accepts the old value or the loaded one, learns which from the
next read of ``SKEW_ACC`` and checks the taps exactly for it. With ``rst_core_n`` in the
same cycles the integrator must read 0, because the core reset clears it and the
abandoned request is not carried out again.

Integrator probe
~~~~~~~~~~~~~~~~

The sign-off bench judges the preset at the ports. ``make preset-probe`` runs the preset
test once more on the patched RTL, under ``tb/preset_probe_tb.sv`` (added by
``eco/tb.patch``), which watches the skew loop inside ``dut`` at every ``clk_half``
edge. It checks that:

* the integrator after every edge is 0 in reset, {value, 4'b0000} on an edge that
  carries a load, and otherwise the clamped sum or its old value, so a load is judged on
  its own edge with the step of that edge dropped;
* every acknowledged ``SKEW_LOAD`` loads its own word exactly once (twice at most when a
  core reset interrupted it), and no load happens outside a ``SKEW_LOAD`` transfer;
* after a load with the integrator otherwise at rest, the four odd lanes take the loaded
  taps together, all four taps of each on one ``clk_half`` edge, at most six half edges
  (three quarter periods) after the load. The taps are read at each lane's
  ``trim_coef_q`` register.

The run fails unless it has seen a load on a step edge with a nonzero step, a load
between steps with the loop enabled, a load on the same edge as a core reset and a timed
tap change. It passes with ``PROBE PASS``. ``make signoff`` and CI run it (step
``preset_probe``). The probe is not part of sign-off, because the
sign-off command's design check fails a bench that reaches inside ``dut``
(``bench/inside``). It does not run on the netlists either, where the integrator's
registers carry other names (``\u_skew_loop.skew_acc[N]$_SDFFE_PP0P_`` in the
synthesized netlist, and scan flops ``\u_skew_loop.skew_acc[N]$_SDFFE_PN0P_`` with an
inverted output in the final one), so one reference cannot serve the RTL and both.

Each of the probe's checks was seen to fail once, on a copy of the patched RTL with a
fault put in by hand: the step added on the load's edge, the taps a quarter period late,
and the load taken during reset. The sign-off bench reports nothing of its own on these
copies (on the late-taps copy up to its limit of 40 mismatches). The new reset cases of
the sign-off bench fail on a copy in which ``rst_ctrl_n`` also clears the integrator. Run
bench-eco1-2 gives the lines.

The sign-off bench still cannot decide these cases of the preset, and accepts them as
stated:

* A design that loads and also adds the step of the same edge (acc = load + step) looks
  the same at the ports as a correct design whose write lands one half edge earlier,
  because the step edge is found only from where the outcome moves. The probe decides
  this on the RTL.
* The time of the tap change. The load's edge is known only to lie before the
  acknowledge, so the taps must reach the DAC rows within 29 core cycles after the
  acknowledge, looser than the three quarter periods of the specification. The probe
  times the change on the RTL at five half edges after the load.
* About eight request phases of the quarter period can be reached, because ``clk_ctrl``
  is close to a whole multiple of it, and one or two loads a run cannot be placed on a
  half edge.
* A load and a core reset on the same edge. A core reset that starts in the half cycle
  after the register block takes a load stops the half clock with the load still
  asserted, and the load then meets the reset on the first half edge after the restart.
  Nothing at the ports shows which wins, because every half edge in reset clears the
  integrator again and the lanes' outputs are undefined right after a reset. The sweep of
  ``rst_core_n`` through a load makes this happen four times in the run, and the
  probe checks that the integrator is 0 after each.

No mutant of the release-1.2 draw, nor of five further draws (seeds 2 to 6), lands in the
new load logic, so the mutant figures say nothing about the preset test. With the bench
of run bench-eco1-2 the check catches 29 of 30, and 19 of 20 in control logic,
with survivors 4 and 106 (see Surviving mutants below), and coverage reaches all 467 lines
and 179 branches.

The ECO stage checks itself as it runs. ``scripts/eco_cones.py`` stops when a register
outside ``ECO1_EXPECT`` changes, when the patched netlist has other ports or registers,
or when an endpoint stays undecided. ``flow/scripts/eco1.tcl`` stops when a start cell
moved, when a cell other than the removed logic and fill is missing, when a net is left
without a wire, when detailed routing ends with a violation, and when a changed path has
negative slack after extraction. ``scripts/frozen_except.py --check`` (run by ``make
eco1``) fails unless the sign-off configuration lists exactly the removed cells of logic;
it was seen to fail on a record with one more removed register. ``make eco1-undecided``
compares the registers that the sign-off command's equivalence check leaves undecided,
between the ECO layout's netlist and the resynthesized one, as BDDs; it was seen to fail
on the integrator's registers between release 1.1's layout and the patched netlist
(``20 endpoints differ``).

Since release 1.3 the stage also compares itself with its start. ``scripts/eco1_compare.py``
times every endpoint behind a net whose loads changed in both databases, each mode and
corner in a session of its own, and fails when the two databases time other endpoints,
when a session or its output is missing, or, after routing, when an endpoint below
100 ps at the start loses more than 10 ps. ``flow/scripts/eco1_cells.tcl`` fails when a
cell that ``DONT_USE_CELLS`` names was added by the stage. Both were seen to fail on
release 1.2's layout (two ``underruns`` registers 62 ps slower each; the HB4xp67 hold
cell) and to pass on run eco1-2's.

Reset cases and review findings
-------------------------------

The tables below trace each reset case of the specification and each finding of the design
review to the runs that cover it. Two sign-off bench runs are named here. bench-1 is
``signoff run signoff/peregrine_fpi.toml --only lock,design,bench`` on commit 3ecc028, with the
eleven runs of that time. bench-2 is the same command with the testbench of commit 4567c14
and the twelve runs of this page, and it passed all twelve (``BENCH PASS``, bench 17 of 17
items). The gate-level runs are the sign-off command's ``gatesim`` check, which plays every
run on the synthesized and the final netlist from three random starts and from all ones.
Rows that name a layout run rest on that run's record and were not run again for this
table.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Reset case
     - Runs
     - Passed in
   * - Each reset alone
     - ``rst_pcs_n`` and ``rst_core_n`` alone with the buffer empty, at its target and near
       512 words (``reset_buffer``). Each reset alone in mid-stream (``reset_traffic``).
       ``rst_ctrl_n`` alone in each cycle of a transfer (``sweep_ctrl``).
     - bench-1, bench-2
   * - Each reset in mid-traffic
     - ``reset_traffic``: each reset alone while frames are read, ``rst_ctrl_n`` and
       ``rst_core_n`` in mid-transfer, and ``rst_core_n`` ending inside a frame.
       ``reset_cross``: each reset alone, then all three, while frames with bad CRCs arrive,
       the buffer is read, the skew loop integrates and a register read is in flight.
     - bench-1 (``reset_traffic``), bench-2
   * - An access in the first cycle after each reset ends
     - ``rst_pcs_n``: a frame start in the first ``clk_pcs`` cycle (``reset_traffic``).
       ``rst_core_n``: a frame start and a register read in the first cycles
       (``reset_traffic``), and a write raised in each of the first 12 ``clk_ctrl`` cycles,
       past the cycle in which the register block leaves reset (``reset_cross``).
       ``rst_ctrl_n``: a request in the first cycle (``reset_traffic``) and in each of the
       first 4 (``reset_cross``).
     - bench-1, bench-2
   * - Each reset at its 40 ns minimum, alone
     - ``sweep_ctrl`` (``rst_ctrl_n``, ``rst_core_n``), ``sweep_pcs`` (``rst_pcs_n``,
       ``rst_core_n``), ``reset_traffic`` and ``reset_cross``.
     - bench-1, bench-2
   * - The resets at 40 ns together
     - All three at the start of every run, and in full traffic in ``reset_cross``.
       ``rst_core_n`` with ``rst_ctrl_n`` in ``sweep_ctrl``, and with ``rst_pcs_n`` in
       ``sweep_pcs``, ``reset_cross`` and between the vector cases.
     - bench-1, bench-2
   * - From a random start state
     - Every run under ``gatesim``, on the synthesized and the final netlist. Nothing is
       judged before the first reset has acted.
     - top-route-2 and lane-route-3, with the eleven runs of bench-1. ``reset_cross`` and the
       longer sweeps of bench-2 have not run at gate level yet.
   * - Each cycle of the register port's four-phase handshake
     - ``sweep_ctrl``: ``rst_ctrl_n``, ``rst_core_n`` and both, started in each of 24
       ``clk_ctrl`` cycles of a write, past the fall of ``ctrl_ack``.
     - bench-2 (bench-1 started both resets in every second cycle only)
   * - Each cycle of the PCS-to-core buffer
     - ``sweep_pcs``: ``rst_pcs_n``, ``rst_core_n`` and both at each of 40 ``clk_pcs``
       offsets of a 6-word frame, through its commit, its publication, the read side's
       reads and the read pointer's way back. The run fails if its last offset does not
       come at least four ``clk_pcs`` cycles after the frame's last read.
     - bench-2 (bench-1 covered 15 offsets, each reset at 10 of them)
   * - Each cycle of the counters' and flags' crossing into the register block
     - ``reset_cross``: ``rst_pcs_n``, ``rst_core_n`` and both at each of 26 ``clk_pcs``
       offsets of a frame with a bad CRC, then ``STATUS`` and ``CRC_ERRORS`` read. The run
       fails if its last offset comes less than 50 ns after the CRC word.
     - bench-2
   * - Each cycle of a ``BANK`` write, whose swap reaches the core domain before the
       acknowledge
     - ``reset_cross``: ``rst_core_n`` started in each of 16 ``clk_ctrl`` cycles of the
       write, past the fall of ``ctrl_ack``, then ``BANK`` read. The run fails if its last
       offset falls inside the transfer.
     - bench-2
   * - The half domain's release told to the register port
     - ``sweep_ctrl`` (``rst_core_n`` in each cycle) and ``reset_cross`` (requests after
       ``rst_core_n``).
     - bench-1, bench-2

A reset planted on the register block's count-parity flops, in a copy of the RTL, is found
by ``reset_cross`` alone: after ``rst_core_n`` with an odd ``CRC_ERRORS`` count,
``STATUS.crc_error`` reads 1 with no event since it was cleared. The other eleven runs pass
with that fault.

``rst_ctrl_n`` is not swept over a ``BANK`` write, because an abandoned ``BANK`` write may
or may not have been carried out and the bench does not model both outcomes. It stops on
such a write instead. The crossings among ``clk_core``, ``clk_half`` and ``clk_quarter`` are
synchronous and share ``rst_core_n``, so none of them has a reset of its own to sweep.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Finding
     - Test or run
     - Passed in
   * - R1
     - The Gray-step assertions in ``fpi_buffer_write`` and ``fpi_buffer_read``, active in
       every run, and the buffer run, which commits long frames near the target and near
       empty. The buffer model fails any read of an uncommitted word and any underrun while
       published words remain. A multi-bit step of the crossed pointer decodes correctly in
       a zero-delay simulation, so only the assertion can see it. A planted jump of the
       published pointer (word 40 to 45) fires it in the workload and buffer runs.
     - bench-1, bench-2. The planted jump was run in bench-1 and again on this testbench.
   * - R2
     - ``reset_buffer``, ``sweep_pcs`` and ``reset_cross``.
     - bench-1, bench-2
   * - R3
     - The lane's port budgets in the lane's sign-off timing, and flat timing of the routed
       hierarchy.
     - Flat timing in func mode at SS passes (flat-2). The lane's own hold misses by up to
       3.6 ps (lane-route-3, open).
   * - R4
     - ``scripts/clock_figures.py`` on the routed hierarchy, per clock, at SS and FF.
     - Every insertion, skew and crossing figure passes at SS and FF (flat-5); the
       quarter clock with its SRAM read clocks is at 80.3 ps.
   * - R5
     - The flow's unconnected-supply check at placement, and sign-off's grid and ir checks
       at the top.
     - top-route-2 (grid and ir pass, 0.62%)
   * - R6
     - Flat timing in shift mode at FF, and the scan shift simulation through every chain.
     - Scan shift passes (lane-route-3, top-route-2). Flat shift hold misses by 79.9 ps at FF
       from ``scan_en`` (flat-2, open).
   * - R7
     - ``skew`` checks the step per quarter period exactly, and every run with the loop
       enabled (``workload``, ``vectors``, ``skew``, ``reset_cross``) checks the odd lanes'
       output against the same integrator.
     - bench-1, bench-2 (``reset_cross`` in bench-2 only)
   * - R8
     - The floorplan and scan check, which fails on a chain that holds a synchronizer stage,
       and sign-off's crossings check.
     - Floorplan and scan check in ci-4. The crossings check passes on top-route-2 once its
       stale pending rows were removed.
   * - P1
     - ``reset_traffic`` (case 1) and ``sweep_pcs``.
     - bench-1, bench-2
   * - P2
     - ``vectors`` with the ``crc_errors`` case, and case 2 in ``frames``.
     - bench-1, bench-2
   * - P3
     - ``reset_traffic`` (case 3), ``sweep_ctrl`` and the requests after each reset in
       ``reset_cross``.
     - bench-1, bench-2
   * - P4
     - ``buffer`` (case 4).
     - bench-1, bench-2
   * - P5
     - Sign-off timing in shift mode at FF.
     - Not passed. In shift mode the lane misses hold by 2.0 ps at FF on its half inputs
       (lane-route-3), and the top by 86.2 ps at SS from ``scan_en`` (top-route-2). Both are
       open.

What the bench cannot decide
----------------------------

Some outcomes cannot be decided from the ports. The bench accepts each of them within a
stated window and does not claim more:

* Whether a W1C and a flag event met in one cycle. Both cross clock domains, so an event that
  arrives within the synchronizer latency of the clear may read either way.
* Counter values and flags within 50 ns of the event at the pins. A CRC, frame or overflow
  event within 50 ns before ``rst_pcs_n`` can therefore lose its flag, because the reset
  clears the deframer and the counts while the event may still be on its way.
* A register read acknowledged just before a core reset, where the reset has already put
  the bench's model back to the reset values. Such a read is checked only for ``ID`` and the
  PCS counters, which the reset leaves as they were, and the outputs around a ``BANK`` or
  ``TRIM_A`` write acknowledged then are left out.
* Whether a frame whose header arrives within 17 words of the overflow limit is stored, while
  the buffer is being read. The bench's own frames avoid that window.
* PCS words within 12 ``clk_pcs`` cycles after a reset ends, and within two cycles before a
  core reset begins, for ``DROPPED_WORDS``.
* The moment a ``TRIM_A`` write reaches the even lanes. Those outputs are not checked during
  the write.
* The exact cycle of each odd-lane tap change. The bench accepts a change from the quarter
  edge that captured the error word until 48 core cycles later.
* The outcome of a frame that misses the free space by 1 to 3 words. While the read side is
  at rest the free space is a multiple of 4 words, and while it reads, the write side's copy
  of the read pointer lags by an amount that the specification leaves open. The buffer run
  checks the exact decision only at rest, for a frame that misses by 4 words and one that
  fits exactly.
* Whether a coefficient write that a core reset interrupts reached the lane before the reset.
  The specification leaves the coefficients undefined after a core reset, so the bench checks
  only the write that is carried out again after it.
* The DAC rows and ``dac_sync`` in test mode, for which the specification gives no timing.
  In that mode the bench judges the register port alone.

These are not tested: counter wrap at 65,536, ``FILL_TARGET`` writes of 512 or more, reads of
``COEF`` addresses, scan shift, and clock periods other than the nominal ones.

Surviving mutants
-----------------

The sign-off command's mutant check passes at both levels (release-1.0: top 29 of 30
and 19 of 20 in control logic, lane 30 of 30 and 18 of 20), and leaves four survivors
that no test of the bench catches. They stay listed here; no test has been added for
them, since each answer below says why the ports cannot show the fault within the
specification:

* Top, survivor 4: ``u_latency_buffer.u_deframer.need[2]`` stuck at 0 in the fit check
  (``rtl/top/fpi_deframer.sv``, line 52). The bit matters only when the free space is 3
  more than a multiple of 4 words, which whole frames never leave while the read side
  is at rest (see the frame that misses the free space by 1 to 3 words, above).
* Top, survivor 106: ``u_ctrl_port.start`` stuck at 1 as the load enable of the access
  registers (``access_we``, ``access_addr``, ``access_wdata``;
  ``rtl/top/fpi_ctrl_port.sv``, line 108). They then follow the command registers in
  every cycle, and those hold their value through a request, so the access that reads
  them at its start sees the same value; they are not read while they could differ.
* Lane, survivors 101 and 103: ``rst_half_q_n`` stuck at 1, at the reset register
  (``rtl/lane/fpi_lane.sv``, line 53) and at its one use, the reset of ``coef_we_q``
  (line 73). Without that reset, a coefficient write held across a reset is replayed
  once; the register port carries out the interrupted write again after the reset, and
  the specification leaves the coefficients undefined until then, so the outputs that
  the bench checks are the same.

Speed grade 1228
----------------

Speed grade 1228 is release 1.4's design at a core period of 813.802 ps (the plan, "Speed
grade 1228"). It is checked by the scripts above, run on the grade's layouts. The scripts
that depend on a clock period take it from the grade's sign-off configurations and the
design descriptions that they name, never from a value of their own. Given no grade option,
every script runs as for the release.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Command
     - What the grade changes
   * - Flat timing and clock figures
     - ``scripts/clock_figures.py --run --config signoff/peregrine_fpi_1228.toml
       --lane-config signoff/fpi_lane_1228.toml --reports build/flat_timing_1228``
     - The sessions time the sign-off runs that the configurations name
       (``build/signoff/peregrine_fpi_1228``, ``build/signoff/fpi_lane_1228``). Each mode's
       ``CORE_PERIOD_PS`` goes to ``flat_timing.tcl`` as ``FLAT_CORE_PERIOD_PS``, which sets
       it for the SDC and writes the clock periods that the SDC gave to
       ``clock_periods.tsv``. The limits are those of the table above. In func mode each
       session also writes ``exchange_pairs.tsv``: for each lane, the worst setup and hold
       from the registers behind its ``br_out`` pins to each lane or top register that
       they reach, searched to the reached endpoints; it stops on a lane without
       ``br_out`` pins, on pins with no register behind them or no endpoint, and when no
       pair is timed. It also writes ``half_core_lanes.tsv``, the worst setup and hold
       from each lane's ``clk_half`` registers to its ``clk_core`` registers, and stops
       on a lane without such a path (seen once on a copy that searched from
       ``clk_quarter``).
   * - Scan shift
     - ``scripts/scan_shift.py build/signoff/fpi_lane_1228/layout/final.v`` and
       ``scripts/scan_shift.py build/signoff/peregrine_fpi_1228/layout/final.v --lane
       build/signoff/fpi_lane_1228/layout/final.v``
     - Nothing. The shift runs at 5 ns, which the grade keeps.
   * - Four-state
     - ``scripts/four_state.py rtl --rtl build/eco2/src/rtl --config
       signoff/peregrine_fpi_1228.toml``, and ``gates`` with the same ``--config`` and the
       grade's final netlists
     - The bench sets its clocks in ``tb/four_state_tb.sv`` (``CORE_PERIOD`` 0.887784 ns,
       ``PCS_PERIOD``, ``CTRL_PERIOD``). The script writes a copy of it into the work folder
       with the ``clk_core``, ``clk_pcs`` and ``clk_ctrl`` periods of the design
       description and runs that copy, which keeps every other line of the bench but
       for a note on its title line.
   * - Utilization, channels and SLVT share
     - ``UTIL_LANE_ODB=build/signoff/fpi_lane_1228/layout/final.odb
       UTIL_TOP_ODB=build/signoff/peregrine_fpi_1228/layout/final.odb make utilization``
     - Nothing. The limits stand for the grade.
   * - Floorplan and scan plan
     - ``make check-floorplan-lane-1228``, ``make check-floorplan-top-1228``
     - The grade's ``config.mk`` includes the release's and then overrides some settings.
       ``check_floorplan.tcl`` reads an included file where its ``include`` line stands,
       with ``$(GRADE_ROOT)`` as the project root, so the later lines override it.

The grade options fail where the grade cannot be known. ``clock_figures.py`` fails on a
configuration that is missing, on a mode that passes no ``CORE_PERIOD_PS`` or one that is
not a number, on a design description whose ``clk_core`` differs from that period, on
configurations of the two levels with different periods, and on a session without
``clock_periods.tsv``. In mode func it fails unless the SDC gave ``clk_core`` the
configuration's period, ``clk_half`` the lane description's, ``clk_quarter`` four core
periods, and ``clk_pcs`` and ``clk_ctrl`` the top description's. ``flat_timing.tcl``
stops on a ``FLAT_CORE_PERIOD_PS`` that is not a positive number, on an SDC whose
``clk_core`` is not that period in mode func, and on a ``CORE_PERIOD_PS`` in the
environment without ``FLAT_CORE_PERIOD_PS``, so that the release is never timed at another
period by accident. ``four_state.py`` fails on the configuration faults above, on a bench
that does not set each of its three periods on exactly one line, and when the core or
``clk_ctrl`` cycles that the bench counts differ by more than one from its window divided
by the period. ``check_floorplan.tcl`` stops on a missing included file and on an
``include`` line with any other variable.

``make signoff-1228`` (``scripts/signoff_1228.sh``) builds and judges the grade from a
clean checkout, as ``make signoff`` does for release 1.4. It records the source dates and
builds the lane (``make lane-1228-final``) and its views. Beside the top's build it runs
the lane's sign-off and its scan shift run, ``make eco2-source`` and the four-state run of
the patched RTL. It then builds the top (``make top-1228-final``) and its timing ECO
stage (``make top-1228-eco-layout``, whose layout the top's configuration names), runs
the top's sign-off beside the floorplan and scan check of both levels, and then the top's
scan shift run, the four-state run of the final netlists, flat timing with the clock
figures, utilization and the hand-off views (``make handoff-1228``). With
``SIGNOFF_RECORD=1`` both sign-off runs take ``--record`` and rewrite their rows of
``runs/signoff.csv``. Each step's log and verdict are in ``build/signoff-logs-1228/``, and
the run ends with a count of passed and failed steps and a nonzero exit status on a
failure.

CI runs the grade beside the release: the grade's bench on the patched RTL
(``signoff run signoff/peregrine_fpi_1228.toml --only lock,design,bench``), the lane
through global placement with the flow's gates (``make ci-lane-1228-place``), and
``signoff run --early`` on the placed lane and on the top's netlist, each into its own
folder under ``build/ci``. CI also generates the cases again (``make cases
CASES_OUT=build/ci/cases``) and fails where they differ from ``tests/cases``, which it
was seen to do on an edited ``pcs.txt`` (run cases-1). CI with the grade's steps passed
from a clean clone in 759 s, 17 steps passed and none failed (run ci-13, its second run
ci-14).

With no grade option, ``clock_figures.py --run`` (with ``FLAT_TOP_RUN=peregrine_fpi_eco1``)
and ``four_state.py`` (``rtl``, ``rtl`` on the patched RTL, and ``gates``) were run again on
the build of release 1.3's release run (record release-1.3). The flat timing reports and
the figures file equal that run's byte for byte, and so do the logs of both scripts and
the four-state cell models once the paths of the checkout and the run times are set alike.
``check_floorplan.tcl`` printed the same lines as before its change on that run's layouts
of both levels. With the grade's ``config.mk`` it printed them too, after one line per
included file. Each fault listed above was put in once, by a changed copy of a
configuration, description, bench, SDC or ``config.mk``, and each made its check fail.
The grade's options were also run on release 1.3's layouts and netlists, where flat
timing in func mode at SS timed the grade's clocks and the four-state run of the final
netlists passed at them. Before the grade's layouts exist, its flat timing, scan shift,
four-state and utilization commands fail on the missing sign-off outputs.

On release 1.4's sources the steps of ``make signoff-1228`` were run one by one, in a
build folder that started empty, not as one command (run signoff-1228-3): both sign-off
runs end ``SIGNOFF PASS``, and flat timing, scan shift, four-state, floorplan and scan
plan, utilization and the hand-off views pass. ``make signoff-1228`` as one command from a
clean clone of commit 804a903 passed all 16 steps and built the same layouts, byte for
byte (run signoff-1228-4).
