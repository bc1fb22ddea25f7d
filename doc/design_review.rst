Design review
=============

The plan was reviewed before design work by working concrete cases through it: area
and pins against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. A second review of the plan
added cases P1 to P5. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Runs named ``+test=NAME`` are
runs of the top-level testbench (``doc/verification.rst``). A row whose coverage is
still open says so and is listed in ``signoff/pending``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The committed write pointer jumps by a whole frame, so its Gray code can change
       in several bits at once (Gray(255) to Gray(300) changes five). The quarter-side
       synchronizer can then decode a false underrun, or a value past the true one and
       read words of an uncommitted frame.
     - high
     - Only a published pointer crosses. It steps one word per ``clk_pcs`` cycle until
       it equals the committed pointer.
     - Assertions in ``fpi_buffer_write`` and ``fpi_buffer_read`` that each crossing
       Gray register steps in exactly one bit, active in every run. ``+test=buffer``
       commits 128-word frames with the fill near its target.
   * - R2
     - A reset of one side of the buffer looks like a pointer jump to the other. A PCS
       reset clears the write pointer from 356 to 0 and the read side computes a fill of
       924, replaying old words. A core reset stops the divider, so the read pointer
       cannot clear while the PCS side keeps filling.
     - high
     - ``rst_pcs_n`` is synchronized into ``clk_quarter`` and the ``rst_core_n`` pin into
       ``clk_pcs``. While the other side is in reset the write side drops words and the
       read side sends zeros as an underrun. Both clear their pointers and ignore the
       crossed pointer until both resets have ended and three cycles have passed.
     - ``+test=reset_buffer``: each reset alone and both together, in both release
       orders, with the fill at 0, at the target and near 512. No old word may come out
       and the underrun flag must be set.
   * - R3
     - A same-cycle exchange from lane 0 to lane 6 (about 360 um) had 152 ps after
       uncertainty when each lane kept 40% of the period, and 53 ps after the skew.
     - high
     - Every lane port is registered at its pin and the lane keeps at most 133 ps (15%
       of a core period) on each port, which leaves about 600 ps for the top.
     - The lane's port budgets in ``signoff/fpi_lane.toml``, timed by the lane's
       sign-off (lane-route-5). Flat timing of the routed hierarchy
       (``scripts/clock_figures.py``) times every path across the lane boundaries:
       setup +54.5 ps and hold +23.4 ps at SS in func mode (flat-6).
   * - R4
     - A clock trunk that drops taps along its length gives 115 to 184 ps between lane
       4 and lane 0, over the 100 ps skew. Padding every tap to the farthest brings core
       insertion to 518 to 591 ps against the 595 ps cap.
     - medium
     - A balanced tree with equal wire and buffer count to each lane tap, the clock
       entry at the centre of the lane row, and each insertion cap split between the top
       and the lane in the plan.
     - The insertion and skew script on the routed hierarchy, per clock, at SS and FF
       (flat-5): at lane flops core 535.6 ps and 64.3 ps of skew at SS; the quarter
       clock with its SRAM read clocks 80.3 ps (SS) and 77.4 ps (FF), and every crossing
       pair within 62.3 ps.
   * - R5
     - M5 and M7 both run vertically, so M5 straps over the SRAMs never meet an M7
       strap and the SRAMs' 36 mW has no defined path to the top's supply pins.
     - medium
     - Horizontal M6 straps over the SRAM row join the M5 straps to M7.
     - The flow's unconnected-supply check at placement, and sign-off's grid and ir
       checks at the top, which pass (top-eco-2, 0.47% of drop).
   * - R6
     - In shift mode the bypass mux skips the divider's clock-to-output delay, so
       divided-clock flops get the shift clock 40 to 80 ps before their core
       neighbours, and a half-to-core chain link misses hold by about 18 ps at FF.
     - medium
     - The bypass input carries a delay matched to the divider path (five BUFx2 stages
       against the divider's scan flop and output cell). Chain links between a
       divided-clock flop and a core flop go through a lockup latch.
     - Flat timing in shift mode at FF (hold +5.3 ps, flat-6) and the scan shift
       simulation through every chain (lane-route-5 and top-route-2's top; the top of
       release-check-2).
   * - R7
     - The skew-error word is held for a quarter period but the integrator runs on
       ``clk_half``, so each word would be added twice.
     - low
     - The integrator adds on one half edge in two, chosen by the half phase, and the
       interface specification gives the gain per error word.
     - ``+test=skew``: a constant error, with the step per quarter period read back
       through ``SKEW_ACC`` and the taps through ``TRIM_B0`` to ``TRIM_B3``.
   * - R8
     - A synchronizer's first stage placed mid-chain also drives the next scan input,
       so it has two loads and fails the structural crossing check.
     - low
     - Synchronizer flops are left out of the scan chains.
     - The floorplan and scan check (``scripts/check_floorplan.tcl``), which fails on a
       chain that holds a synchronizer stage, and sign-off's crossings check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A core reset that ends in mid-frame lets the write side store the frame's tail
       from column 0. Its CRC passes, so the tail is committed with its samples cut at
       the wrong bits, and every later frame starts in the wrong column.
     - high
     - After either reset the write side stores nothing until a ``pcs_sof`` that
       arrives once both resets have ended. A frame that lost a word is never stored,
       and the first stored frame starts at column 0.
     - ``+test=reset_traffic`` (a core reset ending inside a frame, then checked output)
       and ``+test=sweep_pcs`` (resets started in each cycle of a PCS frame).
   * - P2
     - A frame with a bad CRC that is rewound shortens the buffer's delay for good.
       After three such frames an ordinary fibre delay change underruns.
     - high
     - A bad frame is committed at its full length and counted. Its blocks carry a bad
       flag that the read side turns into zero samples.
     - ``+test=vectors`` with the ``crc_errors`` case, which compares every output
       sample, so the delay after each bad frame is checked, not only the order.
   * - P3
     - The register port can acknowledge while the register block is held in reset,
       because a half-side flop with a synchronous reset keeps a random value while
       ``clk_half`` is stopped.
     - high
     - A flag from the reset sequencer that the half-domain logic is out of reset is
       synchronized into ``clk_ctrl`` and cleared asynchronously by ``rst_core_n``.
       Until it is set no request is taken and no acknowledge is passed on.
     - ``+test=reset_traffic`` (``rst_ctrl_n`` released while ``rst_core_n`` holds the
       register block) and ``+test=sweep_ctrl`` (resets started in each cycle of a
       register transfer).
   * - P4
     - With long frames and a high fill target the buffer can refuse every frame
       before reading starts, and never start.
     - medium
     - The longest frame is 128 words and ``FILL_TARGET`` is held to 1 to 384, so any
       fill below the target leaves room for one more frame.
     - ``+test=buffer`` (128-word frames with a target written as 416).
   * - P5
     - Neither timing mode checks hold in scan capture with the dividers bypassed, so
       a core-to-half path with a few picoseconds of hold slack in func mode can fail
       at the tester.
     - medium
     - The shift-mode constraints set only ``test_mode``, and leave ``scan_en`` without
       a case value, so functional paths between the bypassed clocks are timed in
       shift mode too.
     - Sign-off timing in shift mode at SS, TT and FF (top-eco-2): every path passes,
       the skew-error inputs with +13.7 ps of hold at SS after the ECO stage; flat
       timing in shift mode passes at SS and FF (flat-6).

Review of ECO 1 (integrator preset)
-----------------------------------

The plan's ECO 1 section (release 1.2, ``SKEW_LOAD``) was reviewed with the interface
specification and the frozen RTL of the register block and skew loop. The preset test
runs in ``+test=skew_preset +seed=5``, after the skew test, on the patched RTL and on the
ECO's netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``SKEW_ACC`` made read-write, a read returns acc[19:0] but a write would load
       acc[19:4], so saving and restoring the read word corrupts the delay: acc = 2048
       (m = 8) reads 0x800 and comes back as m = 128.
     - medium
     - A write-only register, ``SKEW_LOAD`` at 0x016 (reads 0), takes acc[19:4], and
       ``SKEW_ACC`` stays read-only.
     - ``+test=skew_preset +seed=5``: ``SKEW_ACC`` read, bits [19:4] written to
       ``SKEW_LOAD`` after another load, and read back equal with the taps unchanged, for
       positive and negative m, acc 2048 and 0x10000, large m and both clamps; the model's
       round-trip test.
   * - E2
     - A load mux ahead of the clamp loses the load at a limit: acc = 0x7FFFF with a step
       of +500 clamps to 0x7FFFF although a load of 0 was acknowledged, and with the
       clamp after the mux a negative load (0xFF00) clamps to +2047.
     - medium
     - The load is the last choice at the integrator's input, after the clamp, and has
       no clamp of its own.
     - ``+test=skew_preset +seed=5``: loads with the integrator at each limit and a step
       in the load's edge, and loads of 0x8000 and 0x7FFF; the model's limit tests.
   * - E3
     - A load with the loop enabled is moved by the error words measured under the old
       taps, and which word is dropped depends on the half edge, which the host cannot
       see.
     - low
     - The specification gives the sequence clear enable, load, set enable. A load with
       the loop enabled stays defined: it wins on its edge and that word is not added.
     - ``+test=skew_preset +seed=5``: the firmware sequence with ``SKEW_ACC``, the four
       odd-lane taps and the odd lanes' DAC samples checked exactly, and loads with the
       loop enabled whose requests fall on both half phases.
   * - E4
     - ECO steps that repair after routing and fill find no free site for a hold cell on
       a new path, or leave a net unrouted.
     - low
     - The changed paths are repaired at SS and FF in both modes with placement
       parasitics before incremental routing and fill, and checked after extraction.
     - Run eco1-1: repair before and after, and the sign-off command's slack of the ECO
       layout at SS, TT and FF in both modes.

Defects of release 1.2 (ECO 1 respin, release 1.3)
--------------------------------------------------

These defects were found in release 1.2's layout, bench and records. Release 1.3 redoes
the ECO stage on the same start with the same patches.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - The new cones hang on register outputs that also feed unchanged logic. The
       cone's buffer on ``rst_half_sync_n`` stood 45 um from the register, so the
       register's output went from 3.3 to 11.0 fF and from 53 to 144 ps of slew at SS.
       The top's sign-off setup fell from +35.0 to +24.8 ps, and flat setup into the
       lanes' ``clk_half`` ports from +66.1 to +3.1 ps.
     - medium
     - Where a shared net's driver has less than 100 ps of setup slack, the new loads
       hang on a buffer at the net's nearest existing pin. Every unchanged endpoint
       behind a net whose loads change is timed against the start in both modes at SS
       and FF, and the stage stops when one below 100 ps loses over 10 ps after
       routing.
     - Run eco1-2: the comparison fails on release 1.2's layout and passes on the new
       one; sign-off setup +35.0 ps, flat setup +35.6 ps; record release-1.3.
   * - E6
     - The ECO stage did not read ``DONT_USE_CELLS``, so its hold repair placed an
       HB4xp67 delay cell, which the flow keeps from the resizer.
     - low
     - Every repair of the stage reads the list. ``flow/scripts/eco1_cells.tcl`` lists
       the layout's barred cells by origin and fails on one that the stage added.
     - Run eco1-2: the list fails on release 1.2's layout and passes on the new one
       (fill, scan flops and release 1.1's two HB1xp67 only). Those two come from the
       base flow's slew repair in detailed placement, which has the same defect and is
       frozen.
   * - E7
     - The lane's views depend on what the timer was asked before
       ``write_timing_model``. Without the latency query, every clock-to-output arc of
       the slow view is 7.5 to 19.6 ps fast (``br_out[15]`` 225.8 against 237.5 ps on
       the layout).
     - low
     - The base flow stays as it is, with the query ahead of the writer. The
       integration notes say why it must stay there.
     - Run lane-views-1: the views check fails on a view written without the query and
       passes on the build's own.
   * - E8
     - The preset test did not abandon a ``SKEW_LOAD`` by ``rst_ctrl_n``, nor take both
       resets together, nor place an access right after a reset. It could not tell a
       load that also adds its edge's step from an earlier load, time the tap change
       within three quarter periods, or show that reset wins over a load on one edge.
     - medium
     - The preset run applies ``rst_ctrl_n`` alone and with ``rst_core_n`` in each
       ``clk_ctrl`` cycle of a load, with an access in the first cycle after each. A
       probe of its own (``make preset-probe``) watches the integrator on the patched
       RTL, since the sign-off bench may not reach inside the design.
     - Run bench-eco1-2: each new check fails on a copy with its fault put in by hand
       and passes on the patched RTL.
   * - E9
     - Record release-1.2 said that two writes of one layout gave other related pins
       in the slow view, and gave +79.9 ps as release 1.1's top setup, which was one
       path's slack.
     - low
     - Both sentences carry a correction in the record. A second write only lists
       ``scan_en``'s timing groups in another order, and release 1.1's top setup was
       +35.0 ps.
     - Runs lane-views-1 and eco1-2.
   * - E10
     - Release 1.2's release run used a copy of an earlier build folder, so its record
       did not show that the release builds from nothing.
     - low
     - Release 1.3's ``make signoff`` runs on a clean checkout with an empty build
       folder (``DEVELOPERS.md``).
     - Record release-1.3.

Review of speed grade 1228
--------------------------

Findings S1 to S4 come from a review of the plan's section on speed grade 1228 against
the released constraints and run records. That review stopped after four faults, so the
section has not been reviewed in full. The grade's bench runs are those of
``designs/peregrine_fpi_1228.json``, each with ``+period_ns=0.813802``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 1.2288 GHz the lanes take 58.98 Gb/s of the 100 Gb/s PCS bus. A PCS that sends
       back-to-back frames of 3 payload words with 9.9% of its cycles idle, which release
       1.x allows, delivers 54.1 Gb/s, so the buffer runs empty from its reset fill in
       about 7.5 us and underruns again after every refill. The plan had restated only
       the buffer's depth.
     - high
     - The grade's throughput table gives the limits again: at most 1.7% idle PCS cycles
       with back-to-back frames of 3 payload words, and 39.8% with frames of 96 (plan,
       "Speed grade 1228").
     - ``+test=workload +seed=1`` at ``+period_ns=0.813802``, which must print
       ``FIGURE dac_samples_per_cycle 8.00`` (run bench-1228-1), and the grade's case
       ``short_frames``: 2,240 back-to-back frames of 3 payload words at 1.40% idle, then
       96-word frames at 39.63%, played with the bench's slowest ``clk_pcs`` in the
       grade's first vector run (run cases-1). The bench's own streams of short frames
       exceed the grade's limits (below).
   * - S2
     - A lane's port path is a register's clock offset, clock-to-output delay and a short
       wire, none of which shrinks with the period. The lane signed off with +3.2 ps on its
       input port registers against 133 ps (lane-route-5), so at 15% of 813.8 ps (122.1
       ps) it starts about 7.7 ps short. A half share of 25% of the new half period (406.9
       ps) would take 37 ps of setup room from the half port registers, whose hold repair
       needs it.
     - high
     - The lane keeps its shares in picoseconds, 133 ps on the core ports and
       ``rst_half_n`` and 443.892 ps on the half ports, so its port budgets are 680.802 ps
       on the core ports and 1,183.712 ps on the half ports. The top absorbs the shorter period, and the same-cycle exchange from
       lane 0 to lane 6 keeps 813.802 - 2 x 133 - 25 = 523 ps.
     - The lane's sign-off at the grade's periods (``signoff/fpi_lane_1228.toml``, run
       signoff-1228-1), and flat timing of the exchange, window, ``bank_sel`` and
       ``dac_out`` paths with the worst lane pairs listed (run flat-1228-1).
   * - S3
     - The top's worst path, buffer read data from the SRAMs on ``clk_quarter`` into the
       gearbox's slice registers on ``clk_core``, closed at +35.0 ps (eco1-2) with 218 ps
       of SRAM access in its typical view, 240 ps with the 10% derate. At 813.8 ps it
       starts near -40 ps. A ``clk_core`` stage gains nothing, because a quarter-to-core
       path is timed in one core period. Only a capture on ``clk_half`` (two more cycles,
       19 of 22) or on ``clk_quarter`` (four more, 21 of 22) relaxes it.
     - medium
     - Close the path by placement and sizing first. Otherwise the read data is captured
       on ``clk_half``, which leaves three of the 22 cycles for any stage that the lanes
       and the exchange need.
     - The read-data path class of the timing study (run study-1228-1), and the bench's
       ``FIGURE max_read_to_dac_cycles`` at the grade's period against the bound of 22
       (run bench-1228-1).
   * - S4
     - The plan held every figure in its own unit but made no exception for the buffer's
       depth. 512 words hold 1.67 us at 4.9152 GS/s, not 1.8 us, and the largest fill
       target falls from 1.36 to 1.25 us.
     - medium
     - The plan gives the depth as a figure set again for the grade, 1.67 us, which makes
       the chip's fiber delay budget 8% shorter. Keeping 1.8 us would take 24 SRAMs and
       another outline, a derivative of its own.
     - The plan's section "Speed grade 1228", and the bench's buffer runs at the grade's
       period (``+test=buffer``, ``+test=reset_buffer`` and the ``overflow`` and
       ``underrun`` vector cases, settled at both core periods, run cases-1).

The bench's PCS stream (``run_stream`` and ``send_paced`` in ``peregrine_fpi_tb.sv``)
draws idle cycles with the stream's gap chance before each payload word and before the CRC
word, repeating the draw while it holds (``push_gaps``). It also leaves four idle cycles
between frames, because the stream and ``send_paced`` each wait for the queue to drain and
then for two more PCS edges (``pcs_drain``). A frame of L payload words at gap chance p
therefore comes with (L + 1) p / (1 - p) + 4 idle cycles. Once the fill reaches the
stream's ceiling, the stream waits for room, and the PCS then leaves as many idle cycles
as the read rate allows. The table gives the idle share that each stream leaves on its
own, at its shortest and at its longest frame, against the grade's limit for back-to-back
frames of the same length, 1 - 0.5898 (L + 2) / L.

===========================  ===============  ===========  ======  ===============  ===============
Stream                       Runs             Payload      Gap     Idle on its own  Grade's limit
                                              words        chance
===========================  ===============  ===========  ======  ===============  ===============
Workload                     workload         72 to 96     4%      8.7% to 7.6%     39.4% to 39.8%
CRC phase                    frames           6 to 60      8%      36.6% to 13.0%   21.4% to 39.1%
``FRAMES`` reads             frames           3            0       44.4%            1.7%
Alignment                    frames, buffer,  24 to 48     10%     20.7% to 15.9%   36.1% to 38.6%
                             reset and sweep
                             runs
Refill                       buffer           12 to 48     15%     31.0% to 20.2%   31.2% to 38.6%
Refill for near-empty        buffer           96           0       3.9%             39.8%
Bank, skew, preset           bank,            24 to 96     8%      19.2% to 11.3%   36.1% to 39.8%
                             skew_preset
Resets in traffic            reset_traffic,   24 to 96     10%     20.7% to 13.1%   36.1% to 39.8%
                             reset_cross
Reloads after resets         reset_buffer,    12 to 48     10%     28.0% to 15.9%   31.2% to 38.6%
                             sweep_ctrl,
                             sweep_pcs,
                             reset_cross
Fill near 512 words          reset_buffer     90 to 96,    0       4.2% to 3.9%,    39.7% to 39.8%,
                                              then 3 to 6          then 44.4% to    then 1.7% to
                                                                   33.3%            21.4%
Overflow bursts              buffer           96, 3        0       2.0%, 28.6%      39.8%, 1.7%
Back-to-back frames          frames, buffer   3, 93, 96    0       0%               1.7% to 39.8%
===========================  ===============  ===========  ======  ===============  ===============

The bench's streams of short frames exceed the grade's limits. These are the CRC phase of
``+test=frames`` at 6 and 9 payload words (36.6% and 30.7% idle against 21.4% and 27.9%),
the stream of 3-word frames that ``+test=frames`` runs while it reads ``FRAMES`` (44.4%
against 1.7%), the short frames that end the fill near 512 words, and the burst of 3-word
frames in ``+test=buffer`` (28.6% against 1.7%). All of them except the 9-word frames of
the CRC phase exceed release 1.x's limits too. Of these only the CRC phase must keep
reading, and it does so because its frames average 33 payload words and carry 78.7%
payload against the 58.98% needed. The ``FRAMES`` stream brings 0.44 buffer words per PCS
cycle against the 0.79 that the read side takes (0.72 in release 1.x), so it cannot keep
the buffer reading, and the bench's buffer model follows each underrun. No run holds a
stream of short frames at its idle limit while it checks that reading goes on, so the
limit of 1.7% at 3-word frames is not tested at the limit. The 560 back-to-back frames of
3 payload words in ``+test=frames`` leave no idle cycle at all. The refill stream of
``+test=buffer`` stays within its limit at 12-word frames by 0.2 points. The bench runs
``clk_pcs`` up to 0.2% off 2,560 ps, and at 0.2% slow the limit for 3-word frames falls
from 1.70% to 1.50%.

No run of the bench holds a stream of short frames at its idle limit, so the model
writes one for the grade. The case ``short_frames`` (``tests/cases/short_frames``)
sends 2,240 back-to-back frames of 3 payload words with one idle cycle in every 71
(1.40%, inside the 1.50% that the slowest ``clk_pcs`` leaves), long enough that a
deframer that lost one PCS cycle a frame would fall 1,762 words behind, 3.4 times the
buffer, and then 96-word frames at 39.63% idle. The model expects no refusal and no
underrun at 813.802 ps. At 887.784 ps the same pace overfills the buffer, so the case is
the grade's own and runs only in the grade's configurations, at the end of the first
vector run with the bench's slowest ``clk_pcs`` (``+seed=9``). The sign-off command
takes at most twelve bench runs and the bench has twelve, so the case has no run of
its own (run cases-1).

The reference-model cases in ``tests/cases`` are now settled at both core periods,
887.784 and 813.802 ps, so that one set serves both grades. In the first pass the
``overflow`` case, settled at 887.784 ps only, brought a 128-word header with 138 words
free inside the bench's margin around the overflow boundary at 813.802 ps (run
bench-1228-1). Its stimulus was rewritten so that every refusal is decided far from that
boundary at both periods, and it refuses 9 frames at each (run cases-1).
