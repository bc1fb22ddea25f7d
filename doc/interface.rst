Peregrine-FPI interface
=======================

Peregrine-FPI takes framed 12-bit samples from the optical PCS, buffers them, and
interpolates them by two into eight 14-bit samples per ``clk_core`` cycle for an RF
DAC built as two interleaved phases. This page gives what you see at the ports and
in the registers, in enough detail to verify the block from outside. The plan
(``doc/plan.rst``) gives the floorplan, clocking and sizing.

Top-level ports
---------------

========================  =====  ===========  ==================================================
Port                      Dir    Clock        Function
========================  =====  ===========  ==================================================
``clk_core``              in     .            1.1264 GHz core clock from the DAC's PLL (1.2288 GHz in speed grade 1228)
``rst_core_n``            in     async        Reset of the core, half and quarter domains
``clk_pcs``               in     .            390.625 MHz PCS clock
``rst_pcs_n``             in     async        Reset of the PCS domain
``clk_ctrl``              in     .            250 MHz system clock of the register port
``rst_ctrl_n``            in     async        Reset of the register port's control side
``pcs_data[255:0]``       in     clk_pcs      PCS word
``pcs_valid``             in     clk_pcs      ``pcs_data`` holds a word in this cycle
``pcs_sof``               in     clk_pcs      The word is the first word of a frame
``dac_data[111:0]``       out    clk_core     Eight 14-bit samples, bit b of lane k on ``dac_data[8*b+k]``
``dac_sync``              out    clk_core     High in every fourth cycle, the one that starts a quarter period
``dac_skew_err[15:0]``    in     clk_quarter  Signed phase-B skew error from the DAC
``ctrl_req``              in     clk_ctrl     Register request
``ctrl_we``               in     clk_ctrl     1 for a write, 0 for a read
``ctrl_addr[11:0]``       in     clk_ctrl     Register word address
``ctrl_wdata[31:0]``      in     clk_ctrl     Write data
``ctrl_ack``              out    clk_ctrl     Request done
``ctrl_rdata[31:0]``      out    clk_ctrl     Read data, valid while ``ctrl_ack`` is high
``test_mode``             in     static       1 bypasses the clock dividers and the reset synchronizers for test
``scan_en``               in     scan shift   1 shifts the scan chains
``scan_in[39:0]``         in     scan shift   Chain inputs: ``[4k+c]`` is chain c of lane k, ``[39:32]`` the top's chains
``scan_out[39:0]``        out    scan shift   Chain outputs, numbered as ``scan_in``
========================  =====  ===========  ==================================================

Every input is registered at its pin and every output comes straight from a flop,
except the clocks, resets, ``test_mode`` and ``scan_en``. In functional mode
``test_mode`` and ``scan_en`` are 0, and each scan output follows the last flop of its
chain and carries no function.

With ``test_mode`` at 1 and ``scan_en`` at 0, ``clk_half`` and ``clk_quarter`` are
``clk_core`` and the reset pins act without their synchronizers. The register port
works as in functional mode. ``dac_data``, ``dac_sync`` and the buffer are not
specified in this mode.

Clocks
------

``clk_half`` (563.2 MHz) and ``clk_quarter`` (281.6 MHz) are made inside the block by
dividing ``clk_core`` by 2 and by 4 (614.4 MHz and 307.2 MHz in speed grade 1228). Their
rising edges coincide with rising edges of ``clk_core``, and every rising edge of
``clk_quarter`` is also a rising edge of ``clk_half``. The core cycles of a quarter
period are numbered 0 to 3, and cycle 0 begins at a rising edge of ``clk_quarter``.
``dac_sync`` is 1 in the cycles in which ``dac_data`` was launched at the start of a
cycle 0, so it gives the DAC the phase of ``clk_quarter``. ``clk_pcs`` and ``clk_ctrl``
are asynchronous to the core family and to each other.

``dac_skew_err`` is captured on ``clk_quarter``. The DAC must hold it for one quarter
period.

Resets
------

Each reset pin is asserted asynchronously and released through a synchronizer of its
own domain. Every clock must run while its reset is low. A reset must stay low for at
least 40 ns, which covers every synchronizer, the sequencer and the handshakes that it
clears. The pins may be pulsed in any order and at any time.

=================  ==========================================================================
Reset              What it does alone
=================  ==========================================================================
``rst_core_n``     Stops the dividers and clears the core, half and quarter logic: lanes,
                   read side, gearbox, register block (every register to its reset value),
                   skew loop, bank select. Half and quarter logic leaves reset 16 core cycles
                   after the core logic. The write side and the deframer see the reset at the
                   first or second ``clk_pcs`` edge after the pin falls. Words sampled
                   before that edge are taken as usual, and from it on PCS words are dropped
                   and counted in ``DROPPED_WORDS``.
``rst_pcs_n``      Clears the PCS input register, the deframer, the write side, its pointers
                   and the PCS-domain counters. The buffer is then empty. The read side sees
                   the reset at the first or second ``clk_quarter`` edge after the pin falls
                   and reads as usual up to and including that edge. From the next edge it
                   sends zeros, and it counts an underrun if it read at that edge.
``rst_ctrl_n``     Clears the control side of the register port. A transfer in progress may
                   already have been carried out, and a request still high after the reset
                   is carried out again. The register block keeps its contents.
=================  ==========================================================================

After a reset of either side of the buffer, both sides clear their pointers, and each
side ignores the other side's pointer until both resets have ended on its side and
three of its own cycles have passed. The write side then stores nothing until it sees
a ``pcs_sof`` word, so a frame that lost any word to a reset is never stored, and the
first stored frame starts at column 0 of an empty buffer. Counted in ``clk_pcs`` edges
after the pin rises, the words are handled as follows:

==============  ======================  ======================  ======================
Reset ending    Dropped, not counted    Dropped and counted     ``pcs_sof`` taken from
==============  ======================  ======================  ======================
``rst_pcs_n``   edges 1 and 2           edges 3 and 4           edge 5
``rst_core_n``  .                       edges 1 to 5            edge 6
==============  ======================  ======================  ======================

Each of these edges can come one edge later, because the pin passes a synchronizer.
When both resets end close together, the later one counts. Words without ``pcs_sof``
from that edge on are dropped and counted until the first ``pcs_sof`` word.

No port accepts a transfer while the logic behind it is in reset:

* PCS words are dropped from the edge at which the write side sees a reset until a
  ``pcs_sof`` word is taken, as given above. Words that arrive while ``rst_pcs_n`` is
  low, or before the PCS side's own synchronizer releases (edges 1 and 2 above), are
  not counted. Every other dropped word is counted in ``DROPPED_WORDS``.
* ``ctrl_ack`` is 0 while ``rst_ctrl_n`` is low, and does not rise while the half-domain
  register block is in reset. A request raised then stays pending and is carried out,
  once, after the reset ends. After ``rst_core_n`` it is acknowledged by the ninth
  ``clk_ctrl`` edge after the half logic leaves reset. A transfer that a core reset
  interrupts is carried out again after the reset, so the host sees one acknowledge,
  and the register block holds the written value afterwards.

PCS frames
----------

A frame is a header word, L payload words and a CRC word. Its words are the cycles
with ``pcs_valid`` high, and cycles with ``pcs_valid`` low may fall anywhere inside a
frame. ``pcs_sof`` is 1 on the header word and 0 on every other word.

==========  ===================  ============================================================
Word        Bits                 Content
==========  ===================  ============================================================
header      ``[15:0]``           L, the number of payload words
header      ``[255:16]``         Reserved, sent as 0, covered by the CRC
payload     ``[64g+63:64g]``     Granule g (g = 0 to 3) of the word; granule 0 comes first
CRC         ``[31:0]``           CRC-32 of the header and payload words
CRC         ``[255:32]``         Reserved, sent as 0, not checked
==========  ===================  ============================================================

L must be a multiple of 3 from 3 to 96, so a frame carries L·4/3 buffer words (4 to
128), and a frame never ends inside a buffer word. The CRC is the IEEE 802.3 CRC-32
(reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF),
taken over the bytes of the header and payload words in order, each word as 32 bytes
with byte 0 = ``pcs_data[7:0]``. This is zlib's ``crc32`` over those bytes.

The payload is the sample stream. Three granules make one 192-bit buffer word, and
sample s (s = 0 to 15) of a buffer word is its bits ``[12s+11:12s]``, granule 0 being
bits ``[63:0]``. Samples are 12-bit two's complement, and sample 0 is the oldest.

==========================  ===================================================================
Event                       Outcome
==========================  ===================================================================
Good frame                  Stored and committed at its CRC word; counted in ``FRAMES``.
CRC mismatch                Stored and committed at its full length, but its samples are read
                            as zeros. Counted in ``CRC_ERRORS``, ``STATUS.crc_error`` set. The
                            buffer's delay is unchanged.
L not a multiple of 3, or   Not stored. Counted in ``FRAME_ERRORS``, ``STATUS.frame_error`` set.
outside 3 to 96             The words up to the next ``pcs_sof`` are ignored, also when the
                            header is the first ``pcs_sof`` word after a reset (they are then
                            not counted in ``DROPPED_WORDS``), and that ``pcs_sof`` counts no
                            second frame error.
``pcs_sof`` before the CRC  The unfinished frame is discarded (its words are rewound) and
word                        counted in ``FRAME_ERRORS``. The new word starts a new frame.
Frame does not fit          Decided at the header: if the free space is less than L·4/3 words,
                            the frame is not stored. Counted in ``OVERFLOWS`` only, whatever
                            its CRC, and ``STATUS.overflow`` set. Its words up to the next
                            ``pcs_sof`` are ignored as after a bad length, and a ``pcs_sof``
                            that cuts it short counts no frame error.
Reset inside a frame        Not stored and not counted in ``FRAME_ERRORS``. Its words after
                            the reset are dropped as given under Resets.
Word outside a frame        A valid word without ``pcs_sof`` after a CRC word is ignored.
==========================  ===================================================================

The free space is 512 words less the committed words that the write side knows to be
unread. Its copy of the read pointer takes each read at the third ``clk_pcs`` edge after
the ``clk_quarter`` edge that makes it, or the fourth, so the write side can refuse a
frame that would just have fitted, never accept one that doesn't.

Idle PCS cycles
~~~~~~~~~~~~~~~

The read side takes one buffer word per ``clk_quarter`` cycle, a quarter of the core
clock, so the PCS must bring buffer words at least as fast on average. A frame of L
payload words brings L·4/3 words in L + 2 bus words, so of the ``clk_pcs`` cycles at
most 1 - (f_core / 4) (L + 2) / (390.625 MHz × L·4/3) may be idle. The shortest and the
longest frames give these limits:

================  ==========  ==========  ==============  ===============
Grade             Core clock  Read rate   Idle, L = 3     Idle, L = 96
================  ==========  ==========  ==============  ===============
Release 1.x       1.1264 GHz  281.6 MHz   9.89% (9.71%)   44.81% (44.70%)
Speed grade 1228  1.2288 GHz  307.2 MHz   1.70% (1.50%)   39.79% (39.67%)
================  ==========  ==========  ==============  ===============

The figures in parentheses hold for a ``clk_pcs`` 0.2% slower than 2,560 ps, the
slowest that the testbench applies. A PCS that leaves more cycles idle over a long
stream runs the buffer empty once the fill is spent. The case ``short_frames`` in
``tests/cases`` holds the grade's stream just inside these limits.

Latency buffer
--------------

The buffer holds 512 words of 192 bits (8,192 samples, 1.82 us, or 1.67 us in speed
grade 1228). Reading starts once the fill reaches the fill target, and then one word is
read at every rising edge of ``clk_quarter``. The fill counts published words that are
not yet read. A committed frame is published one word per ``clk_pcs`` cycle after its
CRC word, behind the words of earlier frames that are not yet published. With none
waiting, its first word is published at the second ``clk_pcs`` edge after the edge
that samples the CRC word. A published word can be read from the fourth ``clk_quarter``
edge after the ``clk_pcs`` edge that publishes it, or the fifth.

=================  ===============================================================================
Situation          Read side
=================  ===============================================================================
Filling            Sends zero samples until the fill reaches the target.
Reading            Reads a word at every quarter edge. Words of a frame with a bad CRC read as zeros.
Underrun           A read is due and the fill is 0: sends zeros, sets ``STATUS.underrun``, counts
                   ``UNDERRUNS``, and fills to the target again.
PCS reset          From the edge after it sees the reset (see Resets): clears its pointer, sends
                   zeros, counts an underrun if it read at the edge before, and fills again
                   from the empty buffer.
=================  ===============================================================================

``FILL_TARGET`` is held between 1 and 384 words, which is 512 less the longest frame,
so any fill below the target leaves room for one more frame and the buffer can always
reach its target. A write stores ``wdata[8:0]`` held to that range (0 gives 1, 385 to
511 give 384) and ignores bits [31:9].

The SRAM's read and write ports never meet on one address: the write side writes only
words that its copy of the read pointer shows as read, and the read side reads only
published words.

Sample processing
-----------------

x[n] is the sample stream as read from the buffer, 16 samples per quarter period and
4 per core cycle. Each of the eight lanes computes one output sample per core cycle.
Lane k = 2j + p, with slot j = 0 to 3 and phase p = 0 (DAC phase A) or 1 (phase B),
makes the samples with n = 4m + j:

* Branch: y_p[n] = sat16(round(Σ_{t=0}^{TAPS-1} c_k[t] · x[n − t], 10))
* Trim:   z_p[n] = sat14(round(Σ_{i=0}^{3} d_k[i] · y_p[n − i], 13))
* DAC:    u[2n + p] = z_p[n], on ``dac_data`` lane k, so cycle m carries u[8m] to u[8m+7].

round(v, s) is (v + 2^(s−1)) shifted right by s with the sign kept (floor), and sat16
and sat14 clamp to the signed range of 16 and 14 bits. TAPS is 14 (``fpi_pkg::TAPS``). c_k[t] are the
14-bit signed branch coefficients of lane k's active bank, in units of 2^−13. d_k[i]
are the lane's 14-bit signed trim taps in units of 2^−12: ``TRIM_A0`` to ``TRIM_A3``
for even lanes and the skew loop's taps for odd lanes. y_p[n − i] of other slots comes
from the lanes of the same phase.

A write of a ``TRIM_A`` register changes that tap in all even lanes on one core edge,
and the skew loop changes its taps in all odd lanes on one core edge. New taps
therefore take effect at a sample index that is a multiple of 4, as a bank swap does.
The first output that uses them is launched on ``dac_data`` at the seventh core edge
after the ``clk_half`` edge that carries out the ``TRIM_A`` write, or at which the skew
loop's taps (``TRIM_B0`` to ``TRIM_B3``) change.

A branch of unit gain has coefficients that sum to 8192. With such a branch, a unit
trim tap d[1] = 4096 and an input at full scale, y reaches half the 16-bit range and z
the full 14-bit range, so the branch values keep one bit for the equalization's gain.

While the read side is not reading, the lanes are fed zero samples, so the output
settles to 0. The first outputs after a core reset are undefined until TAPS + 4
samples of zeros have passed (at most 32 core cycles after the half and quarter logic
leaves reset).

Latency
-------

From the quarter edge at which the SRAM reads a word to the core edge at which the DAC
register row launches the first output computed from its last sample, the block takes
a fixed number of core cycles, at most 22.

Bank swap
---------

Each lane holds two banks of TAPS branch coefficients. Coefficients are written into
the shadow bank through the register port, and a write of ``BANK`` swaps the banks in
all lanes on one core edge. The swap takes effect at a sample index n0 that is a
multiple of 4: y[n] for n < n0 uses the old bank and y[n] for n ≥ n0 the new one, in
every lane.

Skew loop
---------

The skew loop sets the odd lanes' trim taps from ``dac_skew_err``. The error word
captured at a rising edge of ``clk_quarter`` is added to a 20-bit signed integrator at
the next rising edge of ``clk_quarter``, exactly once, if ``SKEW_CTRL.enable`` is 1. The
enable and the gain of each step are those that ``SKEW_CTRL`` holds just before the
``clk_half`` edge between the two quarter edges, so they always come from one written
value. The step is:

* step = (e · gain) >>> 8, with e the signed 16-bit error and gain ``SKEW_CTRL.gain``
  (0 to 255)
* acc = clamp(acc + step, −2^19, 2^19 − 1)

The fractional delay is m = acc[19:8], signed, so the delay is D = 1 + m/4096 samples
(0.5 to 1.5). The four cubic Lagrange taps for D are computed in integer arithmetic,
with >>> an arithmetic right shift:

* Q  = (m · (m − 4096)) >>> 12
* A  = Q − 8192
* d1 = (A · (m − 4096)) >>> 13
* d2 = −((A · m) >>> 13)
* d0 = −((((Q · (m − 8192)) >>> 13) · 1365) >>> 12)
* d3 = (((Q · (m + 4096)) >>> 13) · 1365) >>> 12

At reset acc is 0, so the odd lanes start with d = (0, 4096, 0, 0), a delay of one
sample, equal to the even lanes' reset taps. All four taps change on one ``clk_half``
edge, no later than three quarter periods after the integrator step that made them.

Integrator preset (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 you can load the integrator through ``SKEW_LOAD``, for example with a
value saved from an earlier calibration, so that the odd lanes start at that delay
instead of one sample. A write of ``SKEW_LOAD`` sets acc = {wdata[15:0], 4'b0000} on
the ``clk_half`` edge that carries out the write, whatever ``SKEW_CTRL.enable`` is. The
integrator's next value is therefore chosen in this order:

* ``rst_core_n`` low: acc = 0
* a write of ``SKEW_LOAD``: acc = {wdata[15:0], 4'b0000}, with no clamp
* an integrator step: acc = clamp(acc + step, −2^19, 2^19 − 1)
* otherwise acc keeps its value

The load wins over a step on the same edge, and that step's error word is then not
added. Every later error word is added once, as before, starting from the loaded
value. A load therefore holds exactly even when the loop has run into either limit.
All four odd-lane taps change on one ``clk_half`` edge, no later than three quarter
periods after the load, as after a step. The write is acknowledged like any other.

To save and restore the delay, read ``SKEW_ACC`` and keep bits [19:4], then write them
to ``SKEW_LOAD`` [15:0]. This restores m = acc[19:8] exactly. Writing back the whole
``SKEW_ACC`` word does not, because the load takes bits [19:4].

Error words measured before the new taps reach the DAC still reflect the old delay.
Firmware must therefore load in this order:

1. Write ``SKEW_CTRL`` with enable = 0.
2. Write ``SKEW_LOAD``.
3. Write ``SKEW_CTRL`` with enable = 1 and the gain.

A load with the loop enabled is carried out as described above, and the error words
that follow move the loaded value.

Release 1.1 has no ``SKEW_LOAD``: address 0x016 reads 0 there and ignores writes.

Register port
-------------

The port is a four-phase handshake on ``clk_ctrl``. You raise ``ctrl_req`` with
``ctrl_we``, ``ctrl_addr`` and ``ctrl_wdata`` stable, and hold them until
``ctrl_ack`` rises. For a read, ``ctrl_rdata`` is valid while ``ctrl_ack`` is high.
You then lower ``ctrl_req``, the block lowers ``ctrl_ack``, and you can raise the next
request once ``ctrl_ack`` is low. Counted between the ``clk_ctrl`` edges that launch
them, ``ctrl_ack`` rises 6 or 7 cycles after ``ctrl_req`` rises and falls exactly 2
cycles after ``ctrl_req`` falls, away from resets. A write is carried out before
``ctrl_ack`` rises. A read returns the register's value at one ``clk_half`` edge between
``ctrl_req`` rising and ``ctrl_ack`` rising.
Requests are carried out one at a time in the order in which they are acknowledged, so
two requests never meet on one register.

Registers
---------

Addresses are word addresses. Addresses not listed read 0 and ignore writes. Bits not
listed read 0.

=========  =================  ======  ============  ======================================================
Address    Name               Access  Reset         Content
=========  =================  ======  ============  ======================================================
0x000      ``ID``             RO      0x4650_4901   Block identifier
0x001      ``STATUS``         RO/W1C  0             Sticky flags, cleared by writing 1
0x002      ``BANK``           RW      0             [0] active coefficient bank
0x003      ``FILL_TARGET``    RW      192           [8:0] fill target in words, held to 1 to 384
0x004      ``FILL_LEVEL``     RO      0             [9:0] the read side's fill in words
0x005      ``SKEW_CTRL``      RW      0             [0] enable, [15:8] gain
0x006      ``SKEW_ACC``       RO      0             Integrator, sign-extended from 20 bits
0x007      ``SKEW_ERR``       RO      .             Last captured skew error, sign-extended
0x008      ``TRIM_A0``..      RW      0, 4096,      [13:0] even lanes' trim taps d0 to d3, signed
0x00B      ``TRIM_A3``                0, 0
0x00C      ``TRIM_B0``..      RO      0, 4096,      [13:0] odd lanes' trim taps d0 to d3 from the skew
0x00F      ``TRIM_B3``                0, 0          loop, sign-extended
0x010      ``CRC_ERRORS``     RO      0             [15:0] frames with a bad CRC
0x011      ``FRAME_ERRORS``   RO      0             [15:0] frames with a bad length or cut short
0x012      ``OVERFLOWS``      RO      0             [15:0] frames that did not fit
0x013      ``DROPPED_WORDS``  RO      0             [15:0] PCS words dropped around a reset
0x014      ``UNDERRUNS``      RO      0             [15:0] underruns
0x015      ``FRAMES``         RO      0             [15:0] good frames committed
0x016      ``SKEW_LOAD``      WO      .             [15:0] loads the skew integrator with
                                                    {wdata[15:0], 4'b0000}; reads 0
                                                    (release 1.2)
0x100 to   ``COEF``           WO      .             [13:0] branch coefficient, see below;
0x1FF                                               reads 0
=========  =================  ======  ============  ======================================================

``STATUS`` bits: [0] ``underrun``, [1] ``overflow``, [2] ``crc_error``,
[3] ``frame_error``, [4] ``coef_refused``. When an event sets a bit in the cycle in
which a write clears it, the bit stays set.

The counters are 16 bits and wrap. ``CRC_ERRORS`` to ``DROPPED_WORDS`` and ``FRAMES``
count in the PCS domain and are read through a Gray-coded crossing, so a read that
meets an increment returns the old or the new value. A read that meets their clearing
by ``rst_pcs_n`` can return any value. ``CRC_ERRORS``, ``FRAME_ERRORS``,
``OVERFLOWS``, ``DROPPED_WORDS`` and ``FRAMES`` are cleared by ``rst_pcs_n``; the other
registers by ``rst_core_n``.

A PCS count steps at the ``clk_pcs`` edge after the one that samples the word that
causes it, or two edges after it for a bad length. A read whose ``clk_half`` edge comes
at least four ``clk_half`` cycles after that step returns the new count, and at least
six cycles after it finds ``STATUS.overflow``, ``crc_error`` or ``frame_error`` set. An
event that steps its count less than four ``clk_half`` cycles before ``rst_pcs_n``
falls may leave its flag clear. ``UNDERRUNS`` steps at a ``clk_quarter`` edge. A read
whose ``clk_half`` edge comes after that edge returns the new count, and one whose edge
comes at least two ``clk_half`` cycles after it finds ``STATUS.underrun`` set.

``COEF`` address bits: [7] bank, [6:4] lane, [3:0] tap. A write to the active bank is
not carried out and sets ``STATUS.coef_refused``, whatever its tap. A write to the
shadow bank with a tap of TAPS or more is ignored. Both are acknowledged as usual.
Coefficients cannot be read back, and their reset value is undefined, so you must load a
bank before you select it.

A write of ``BANK`` with a new value is acknowledged after the swap, so a coefficient
write acknowledged after it goes to the bank that is then the shadow bank. A write of
the current value changes nothing.

Lane partition ports
--------------------

``fpi_lane`` is one hardened partition, placed eight times. Every input is captured in
a flop at its pin and every output comes straight from a flop. All lanes are
identical: which window, neighbours and trim taps a lane gets is set by the top's
wiring.

=====================  =====  =========  ====================================================
Port                   Dir    Clock      Function
=====================  =====  =========  ====================================================
``clk_core``           in     .          Core clock
``clk_half``           in     .          Half clock, for the coefficient banks
``rst_core_n``         in     clk_core   Synchronous reset of the core-domain control flops
``rst_half_n``         in     clk_half   Synchronous reset of the half-domain control flops
``smp_win[47:0]``      in     clk_core   x[n−3] to x[n], x[n] in ``[47:36]``, x[n−3] in ``[11:0]``
``bank_sel``           in     clk_core   Active bank
``coef_we``            in     clk_half   Write one coefficient
``coef_bank``          in     clk_half   Bank written
``coef_tap[3:0]``      in     clk_half   Tap written
``coef_data[13:0]``    in     clk_half   Coefficient
``trim_coef[55:0]``    in     clk_half   d0 in ``[13:0]`` to d3 in ``[55:42]``
``br_out[15:0]``       out    clk_core   y[n], the lane's branch value
``nbr_in[47:0]``       in     clk_core   y[n−1] in ``[47:32]``, y[n−2] in ``[31:16]``, y[n−3] in ``[15:0]``
``dac_out[13:0]``      out    clk_core   z[n]
``test_mode``          in     static     Test mode
``scan_en``            in     scan       Scan shift enable
``scan_in[3:0]``       in     scan       Chain inputs
``scan_out[3:0]``      out    scan       Chain outputs
=====================  =====  =========  ====================================================

In every core cycle, ``nbr_in`` carries y[n−1], y[n−2] and y[n−3] for the n whose y[n]
``br_out`` carries in the same cycle. The top forms them from the other lanes'
``br_out`` of that cycle and from its copies of their values of the cycle before.
