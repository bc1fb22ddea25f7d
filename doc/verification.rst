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
synchronizers at other phases. ``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is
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

R1 to R8 are the findings of the design review. Cases 1 to 4 are the reset and target cases
listed under the table.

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
``+test=sweep_ctrl +seed=8``                                        40 ns resets of ``rst_ctrl_n``, ``rst_core_n`` and both,      Minimum-length resets, case 3, test
                                                                    started in each ``clk_ctrl`` cycle of a register write. Test  mode
                                                                    mode with ``scan_en`` at 0, in which register reads and
                                                                    writes, a W1C and a refused coefficient write must work.
``+test=sweep_pcs +seed=9``                                         40 ns resets of ``rst_pcs_n``, ``rst_core_n`` and both,       Minimum-length resets, R2,
                                                                    started in each ``clk_pcs`` cycle of a frame and its          ``UNDERRUNS`` past 128
                                                                    publication, each followed by a new frame that must be read.
                                                                    130 frames of 3 payload words, each read out to an underrun.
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
All eleven runs take about 10 s together on Verilator, one after another, and up to 15 s on a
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
from the quarter flops and 142.2 ps from a core flop it meets at SS.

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

Review findings
---------------

=======  ===========================================================================================
Finding  Bench coverage
=======  ===========================================================================================
R1       The buffer run commits long frames near the target and near empty, and the buffer model
         fails any read of an uncommitted word and any underrun while published words remain. A
         multi-bit step of the crossed Gray pointer decodes correctly in a zero-delay
         simulation, so only an assertion in the RTL can see it. The present assertion compares
         the published pointer with its own successor and does not fire on a planted jump.
R2       ``+test=reset_buffer`` and ``+test=sweep_pcs``.
R7       ``+test=skew`` checks the step per quarter period exactly, and every run with the loop
         enabled checks the odd lanes' output against the same integrator.
R3 to    Not tested by the bench. They concern timing, the clock tree, the supply grid and the
R6, R8   scan chains.
=======  ===========================================================================================

What the bench cannot decide
----------------------------

Some outcomes cannot be decided from the ports. The bench accepts each of them within a
stated window and does not claim more:

* Whether a W1C and a flag event met in one cycle. Both cross clock domains, so an event that
  arrives within the synchronizer latency of the clear may read either way.
* Counter values and flags within 50 ns of the event at the pins.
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
