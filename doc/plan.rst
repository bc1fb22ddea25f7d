Peregrine-FPI plan
==================

Peregrine-FPI is the forward-path interpolator of a DOCSIS 4.0 fiber node's downstream
chip. It takes CRC-checked 12-bit samples from the optical PCS, holds them in a
latency buffer of 1.82 us, and interpolates them by two into eight 14-bit samples per
``clk_core`` cycle (9.0112 GS/s) for an RF DAC built as two interleaved phases of
4.5056 GS/s. It is built in ASAP7 at 1.1264 GHz as one top level, ``peregrine_fpi``,
that holds eight placements of one hardened lane partition, ``fpi_lane``. What is seen
at the ports and in the registers is given in the interface specification
(``doc/interface.rst``). Figures measured on the layout are kept in ``runs/``.

Design
------

Samples flow from the PCS pins at the south-east corner, up the east column into the
buffer in the top strip, down into the lanes, and out through the exchange and the DAC
register row in the south strip.

=====  ========================  ==============  ==========================================
Step   Unit                      Clock           Function
=====  ========================  ==============  ==========================================
1      PCS input register        clk_pcs         Registers ``pcs_data``, ``pcs_valid`` and
                                                 ``pcs_sof`` next to their pins.
2      Deframer                  clk_pcs         Finds frames by ``pcs_sof``, checks the
                                                 length and the CRC-32, and cuts the payload
                                                 into 64-bit granules.
3      Buffer write side         clk_pcs         Writes granules into the SRAMs, commits or
                                                 rewinds each frame, and publishes a
                                                 Gray-coded write pointer.
4      Latency buffer            clk_pcs write,  Twelve ``fakeregfile_128x64`` macros in 3
                                 clk_quarter     columns of 64 bits by 4 groups of 128 words.
                                 read
5      Buffer read side          clk_quarter     Reads one 192-bit word (16 samples) per
                                                 quarter period once the fill reaches its
                                                 target, and sends zeros on underrun.
6      Gearbox and window        clk_core        Registers one 4-sample slice per core cycle,
                                                 chosen by the divider phase, and a 7-sample
                                                 window register (84 bits) that is broadcast
                                                 to the lanes.
7      Lanes (``fpi_lane`` x 8)  clk_core,       Each lane computes a TAPS-tap polyphase
                                 clk_half        branch and a 4-tap fractional-delay trim.
8      Exchange                  clk_core        Forms each lane's ``nbr_in`` from the other
                                                 lanes' ``br_out`` and from copy registers.
9      DAC register row          clk_core        One flop next to each ``dac_data`` pin and
                                                 one for ``dac_sync``.
10     Skew loop                 clk_quarter,    Captures ``dac_skew_err``, integrates it
                                 clk_half        once per quarter period, and makes the odd
                                                 lanes' trim taps.
11     Register block and port   clk_half,       Register map, coefficient writes and the
                                 clk_ctrl        four-phase handshake of the register port.
12     Clock and reset unit      clk_core        Dividers, bypass muxes, reset synchronizers,
                                                 the reset sequencer and the phase counter.
=====  ========================  ==============  ==========================================

Buffer word w lies in group w mod 4 at row w div 4, and each column holds 64 of its
192 bits. The four granules of one PCS word always fall into two consecutive buffer
words, which are in different groups, so they are written into four different macros
and no skid buffer is needed. The committed pointer can jump by a whole frame, so it
never crosses clocks itself. The write side publishes a Gray-coded pointer that steps
by one word per ``clk_pcs`` cycle until it equals the committed pointer, and only that
pointer is synchronized into ``clk_quarter`` (design review in
``doc/design_review.rst``, finding R1). The read pointer steps by one word and crosses
back to ``clk_pcs`` the same way.

The macros hold their read data for the quarter period, and the gearbox registers
slices 0 to 3 from them on the four core edges that follow the read. This path is
timed as one core cycle with no exception, so the gearbox is placed next to the SRAM
row.

Lane k = 2j + p serves slot j (0 to 3) of DAC phase p (0 for phase A, 1 for phase B).
Both lanes of a slot take the same window bits ``[12j+47:12j]``. The trim runs along
the 4.5056 GS/s stream of one phase, because a single lane's 1.1264 GS/s stream is
aliased in the 1.8 GHz band. A lane therefore needs the branch values of the three
preceding slots of its phase. Those of the same core cycle come straight from the
other lanes' ``br_out``. Those of the previous cycle (slot 0 takes slots 3, 2 and 1,
slot 1 takes 3 and 2, slot 2 takes 3) come from copy registers at the top, 3 x 16 bits
per phase. The lanes are identical, and the window slice, the trim source and the
exchange are chosen by the top's wiring alone.

Each lane holds two banks of TAPS 14-bit coefficients in ``clk_half`` registers, with
one clock gate per bank. ``bank_sel`` is one ``clk_core`` register at the top that
fans out to all lanes, where it is registered on the same core edge. The coefficient
registers feed the multipliers as a one-cycle path without exception. The skew loop
registers ``dac_skew_err`` on ``clk_quarter`` and adds it on one ``clk_half`` edge in
two, chosen by the half phase, so each error word is integrated once (finding R7). The
enable is registered on the ``clk_half`` edge that scales the word by the gain, so each
step uses the enable and the gain of one ``SKEW_CTRL`` value.

Throughput and buffer
---------------------

The lanes consume four input samples per core cycle. The buffer and the PCS are sized
against that rate.

==========================  ====================================  ================
Quantity                    Derivation                            Figure
==========================  ====================================  ================
Input sample rate           4 x 1.1264 GHz                        4.5056 GS/s
DAC sample rate             8 x 1.1264 GHz                        9.0112 GS/s
Sample stream               4.5056 GS/s x 12 bits                 54.07 Gb/s
Buffer word rate            192 bits x 281.6 MHz                  54.07 Gb/s
PCS bus                     256 bits x 390.625 MHz                100 Gb/s
Payload share needed        54.07 / 100                           54.1 %
Payload share, L = 96       96 / (96 + 2)                         98.0 %
Payload share, L = 3        3 / (3 + 2)                           60.0 %
Idle PCS cycles allowed     1 - 54.1 / 98.0 (L = 96),             44.8 %, 9.9 %
                            1 - 54.1 / 60.0 (L = 3)
Buffer words per PCS cycle  281.6 / 390.625                       0.721
Published pointer rate      1 word per PCS cycle, 1 / 0.721       1.39 x the need
Buffer depth                512 words x 16 samples / 4.5056 GS/s  1.82 us
Longest frame               96 x 4 / 3                            128 words
Fill target range           1 to 512 - 128                        1 to 384 words
==========================  ====================================  ================

The PCS carries 100 Gb/s, and a frame spends two words on its header and CRC. Even
back-to-back frames of the shortest length carry 60% payload, 11% more than the lanes
consume, and with the longest frames the PCS may leave up to 44.8% of its cycles idle.
The published pointer advances one word per PCS cycle, 39% faster than words are
needed on average. It catches up with the committed pointer between frames while the
frames bring less than one buffer word per ``clk_pcs`` cycle. Back-to-back frames of 96
payload words bring 128 words in 98 cycles and leave it further behind with each frame.

A frame of L payload words carries 4L granules. L must be a multiple of 3 so that a
frame fills exactly 4L/3 buffer words, and commit and rewind then act on whole words.
L runs from 3 (4 words) to 96 (128 words, a quarter of the buffer). The fill target is
held to 1 to 384 words because 384 is 512 less the longest frame. Whenever the fill is
below the target there is then room for one more frame, and the buffer can always
reach its target. The reset value of 192 words gives 0.68 us of delay (192 x 3.551
ns).

Clocks
------

=============  ========================  ===========  ===========  ============================================
Clock          Source                    Period (ps)  Setup unc.   Sinks
                                                      (ps)
=============  ========================  ===========  ===========  ============================================
clk_core       port ``clk_core``, south  887.784      25           lanes, gearbox output, window, bank select,
               edge, between lanes 3                               exchange copies, DAC register row, dividers,
               and 4                                               sequencer
clk_half       divide by 2 of clk_core   1,775.568    40           lane coefficient banks, skew loop, register
                                                                   block, trim taps
clk_quarter    divide by 4 of clk_core   3,551.136    80           buffer read side and SRAM read clocks,
                                                                   skew-error input register
clk_pcs        port ``clk_pcs``, south   2,560        80           PCS input register, deframer, write side and
               edge, east end                                      SRAM write clocks
clk_ctrl       port ``clk_ctrl``, north  4,000        100          control side of the register port
               edge
=============  ========================  ===========  ===========  ============================================

Hold uncertainty is 8 ps on every clock. ``clk_pcs`` and ``clk_ctrl`` are asynchronous
to each other and to the core family (``clk_core``, ``clk_half``, ``clk_quarter``).

Dividers and modes
~~~~~~~~~~~~~~~~~~

Both dividers are ``clk_core`` flops, so the rising edges of ``clk_half`` and
``clk_quarter`` coincide with rising edges of ``clk_core``. Each divider drives a
buffer cell that is kept through synthesis and repair, and the SDC creates
``clk_half`` and ``clk_quarter`` as generated clocks on the output pin of that cell.
The pin then exists in every netlist, and the divider flop's clock-to-output is part
of the propagated clock. A bypass mux after each output cell selects ``clk_core`` when
``test_mode`` is 1. Its bypass input carries a delay equal to the divider's
clock-to-output, so the divided trees stay aligned with the core tree in both modes
(finding R6). The core tree starts with a delay equal to the divider's clock-to-output
and the bypass mux, so that the three clocks leave the clock unit together.

=======  ==========================  ============  ===========================================
Mode     ``test_mode``               ``scan_en``   Clocks
=======  ==========================  ============  ===========================================
func     0 (case analysis)           0             all five, at the periods above
shift    1 (case analysis)           not set       ``clk_core``, ``clk_pcs`` and ``clk_ctrl`` at
                                                   5,000 ps. The divided sinks are clocked by
                                                   ``clk_core`` through the bypass.
=======  ==========================  ============  ===========================================

The shift mode leaves ``scan_en`` free, so both the shift paths and the capture paths
with bypassed clocks are timed at 200 MHz.

Paths among ``clk_core``, ``clk_half`` and ``clk_quarter`` are ordinary synchronous
paths with no exception. Since every divided edge is a core edge, a path from one of
these clocks to another is timed as one core cycle.

Crossings
~~~~~~~~~

===================================  ===========  ===========  =================================  ==========
Signal                               From         To           Scheme                             Bound (ps)
===================================  ===========  ===========  =================================  ==========
Published write pointer              clk_pcs      clk_quarter  Gray, one step per PCS cycle       2,560
Read pointer                         clk_quarter  clk_pcs      Gray, one step per read            2,560
Request, ``ctrl_we``, address, data  clk_ctrl     clk_half     four-phase handshake, data held    1,776
                                                               stable while the request is high
Acknowledge and read data            clk_half     clk_ctrl     four-phase handshake, data held    1,776
                                                               stable while the acknowledge is
                                                               high
PCS-domain counters                  clk_pcs      clk_half     Gray-coded 16-bit counts           1,776
``rst_pcs_n`` notification           pin          clk_quarter  reset synchronizer and one         2,560
                                                               register
``rst_core_n`` notification          pin          clk_pcs      reset synchronizer and one         1,776
                                                               register
Half-ready flag                      clk_core     clk_ctrl     two-flop synchronizer, cleared by  888
                                                               ``rst_core_n``
===================================  ===========  ===========  =================================  ==========

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` to the
smaller of the two periods, with ``set_false_path -hold`` on the same paths. The bits
of a Gray word then arrive within one cycle of each other. The half-ready flag is the
clock unit's release register on ``clk_core``, so its bound is one core period. A reset
pin has one bound from the pin to every synchronizer that it clears. ``rst_pcs_n``
clears the PCS side's own synchronizer and its notification into ``clk_quarter``, so it
takes the smaller of those two periods. ``rst_core_n`` takes two core periods, because
its input delay counts from the mean clock arrival, about half a period after the clock
pin, and one period would leave no time for its wire to the north strip. Apart from the
case analysis on ``test_mode``, these are the constraints' only exceptions, and no clock
groups are declared.

Clock trees
~~~~~~~~~~~

The clock entry, dividers, bypass muxes and reset synchronizers are placed at the
``clk_core`` pin, in the south strip below the channel between lanes 3 and 4. Each
lane's clock pins (``clk_core``, ``clk_half``) sit at the middle of its south edge,
which is its tap. With lane k's west edge at 60k um, the taps lie at 25 + 60k um and
the entry at 235 um, so lanes 3 and 4 are 30 um from the entry and lanes 0 and 7 are
210 um from it. A trunk that drops taps along its length would add 180 um of wire in
front of the outer lanes, and from lane 4 to lane 0 it would span 240 um. That wire
alone costs more than the 100 ps skew limit (finding R4 puts lane 4 to lane 0 at 115
to 184 ps).

The ``clk_core`` and ``clk_half`` trees are therefore balanced trees with equal wire
length and equal buffer count to every tap, built on M4 and M6 in the south strip. The
first branch runs 120 um to the centre of each half row, the second 60 um to the
centre of each lane pair, and the third 30 um to each tap, 210 um in all. The DAC
register row is clocked from the same balanced tree, so its 113 flops, spread over 470
um, stay close to their mean clock arrival. Branches of all three core-family trees go
north through the channel between lanes 3 and 4 to the top strip. The SRAM clock pins
are taken off the macro tree and balanced with the register sinks of their clock
(``clk_quarter`` for read, ``clk_pcs`` for write).

The trunks are built by script ahead of the tree builder. ``top_clock_unit.tcl`` fences
the clock unit (dividers and the inverter behind each, output cells, delay line, muxes,
the core reset synchronizer and the gates between it and the dividers) in a 12 x 2.7
um region at the ``clk_core`` pin before global placement, because the dividers take
the pin's own clock and every path into them from the core tree must stay short.
``top_clock_tree.tcl`` then gives ``clk_core`` and ``clk_half`` one root buffer
(BUFx24) at the unit, two half-row buffers (BUFx24), four lane-pair buffers (BUFx12f)
and one buffer (BUFx12f) at each lane pin, each trunk on its own track in the south
strip. Beside each lane's pin buffer hangs a branch for the top registers south of the
lanes' middle in that lane's column, and a branch of three BUFx24 runs north through
the centre channel for the registers of the top strip. There the registers of each
clock are cut at the widest gap in x into groups no wider than 120 um, and each group
gets a BUFx24 of its own at its centre, fed from the channel: on one north branch, the
tree builder had hung twelve gearbox window registers, 70 to 135 um west of its buffers
in the channel, on one long-wire repeater, with 203.8 ps of clock-pin slew (top-route-4).
``clk_quarter`` has the north branch alone. The tree builder then builds these register
branches and the ``clk_pcs`` and ``clk_ctrl`` trees, and nothing else.

Each SRAM clock pin is then hung beside the nearest register leaf of its clock, through
a buffer of its own (BUFx12f) that stands by the leaf's buffer on that leaf's parent net.
A wire to the pin longer than 10 um gets a BUFx12f at the pin and more at equal steps of
at most 65 um: the SRAM clock pins have 25 fF, and behind 127 um of wire the far read
clock saw 266 ps of slew and came 68 ps after the quarter flops (top-route-4). Each
round, every SRAM clock pin that arrives more than 25 ps after its clock's mean register
arrival at SS takes its buffer's input one tree level further up, no higher than its
branch's head. One level below the registers, the SRAM read clocks had arrived about
130 ps after the quarter flops (run flat-1), and at the registers' level still up to
110 ps at the far end of the row (flat-2).

``top_clock_balance.tcl`` then puts BUFx4 stages between each branch's head and its
tree until its registers' mean arrival at SS is within 14 ps of the lanes' mean flop
arrival: the mean arrival at the lane pins plus the lane's own mean flop latency, which
``make lane-views`` records for each corner. ``clk_quarter`` is balanced to the core
flops. A last step takes a group's delay stages out again, one at a time, while that
lowers the larger of its offsets at SS and FF: the quarter branch starts at a divider
flop and scales otherwise from SS to FF than the lanes' trunk, and balanced at SS alone
it came 38.8 ps after the lanes' core flops at FF. Before the balance, any buffer of the
tree builder that stands more than 10 um from its registers moves to them, and a leaf
whose registers span more than 30 um is split among copies of its buffer; its repeaters
on long nets stay.
The two divider flops take ``clk_core`` through one BUFx4 of their own inside the
fence, so that the pin drives no register directly. They are left out of the scan
chains: in test mode the clock muxes bypass them, and in a chain they would shift on
the pin's own clock, about 500 ps ahead of every other flop.

Each insertion limit at lane flops is split between the top's tree (clock pin to lane
tap) and the lane's own tree (lane pin to lane flop). The lane is estimated from the
kit's SS Liberty tables. A lane holds 1,676 flops at TAPS = 14 (run lane-synthesis-1),
counting input and history registers, both banks, the pipelined products and sums and
the trim. The estimate below was made for 2,500, so it is on the safe side. At about 30 clock pins per leaf buffer (0.45 fF each, about 33 fF with wire)
that is about 85 leaf buffers, reached through 9 middle buffers from one root. A
BUFx12f stage with 40 ps input slew driving 23 to 46 fF takes 44 to 57 ps at SS, so
three stages and the wire in a 50 x 104 um lane come to about 165 ps. The half tree is
shallower but passes a bank clock gate (ICGx2, about 65 ps), and ends near the same
figure. The divider's clock-to-output at SS is about 170 ps (DFFHQNx1 about 85 ps,
output cell BUFx2 about 35 ps, AO22x2 bypass mux about 50 ps).

=======================================  ============  ============
Part                                     clk_core      clk_half
=======================================  ============  ============
Limit at lane flops                      595 ps        714 ps
Lane's share, lane pin to lane flop      180 ps        180 ps
Top's share, clock pin to lane tap       415 ps        534 ps
Divider delay, or its copy in core tree  about 170 ps  about 170 ps
Left for the balanced tree               245 ps        364 ps
=======================================  ============  ============

The lane's measurement script holds every lane flop to at most 180 ps of insertion
from the lane's clock pin, on ``clk_core`` and on ``clk_half``, at SS. Because the
core tree carries the divider's delay and the trees have the same shape, the divided
clocks reach the taps with the core clock, at about 415 ps. Their caps are 119 ps
higher than the core's, but that margin is not spent, since the crossing limit of 100
ps ties them to the core arrival. The top's tree must therefore fit its core figure of
245 ps on all three clocks. ``clk_quarter`` has no lane sinks, so its cap of 714 ps
applies at its own sinks at the top (read side, SRAM read clocks, skew-error
register), and they meet the core flops of the gearbox under the same 100 ps crossing
limit.

The skew limits are split in the same way.

=============================================  ==========  ==========  ========
Limit                                          Top         Lane        Total
=============================================  ==========  ==========  ========
Skew within a clock at lane flops              50 ps       50 ps       100 ps
Core against divided clock, crossing pairs     50 ps       50 ps       100 ps
=============================================  ==========  ==========  ========

The top holds its eight taps within 50 ps of each other, and ``clk_core`` against
``clk_half`` within 50 ps at each tap. The lane holds its flops within 50 ps of each
other on each clock, and within 50 ps between core and half at its crossing pairs.
Crossing pairs with both flops at the top get the full 100 ps. All of these targets
are measured by the project's flat-timing script on the routed hierarchy, at SS and FF
and in both modes, because the sign-off command times one level at a time.

Resets
------

There is one asynchronous, active-low reset pin per clock source: ``rst_core_n`` for
the core family, ``rst_pcs_n`` and ``rst_ctrl_n``. What each does alone is given in
the interface specification's reset table, and their mechanism is described here.

Each pin is asserted asynchronously and released through a two-flop reset synchronizer
of its own clock. The synchronizer flops are the only flops with an asynchronous reset
(DFFASRHQNx1, outside the scan chains), because no ASAP7 scan flop has one. Other
control flops have a synchronous reset, and datapath flops have none. In test mode the
synchronizers are bypassed.

``rst_core_n`` holds the dividers and the core logic. When its synchronizer releases,
the dividers restart in a fixed phase and the core logic leaves reset. A core-domain
sequencer keeps the half and quarter resets asserted for 16 more core cycles, which
are 8 half periods and 4 quarter periods. Every half and quarter flop therefore sees
its reset on at least four edges of its restarted clock, which also flushes the two
stages of any synchronizer copy. The lanes get ``rst_core_n`` and ``rst_half_n`` from
the sequencer as synchronous reset inputs.

The two sides of the buffer learn of each other's reset. ``rst_pcs_n`` is synchronized
into ``clk_quarter``. For the PCS side, the ``rst_core_n`` pin itself is synchronized
into ``clk_pcs``, because no quarter logic runs while the divider is held. Each
synchronizer clears at once when its pin falls, and one register of the receiving
clock follows it, because the receiving side takes the notification into registers
that the other side's reset does not clear. Each side therefore sees the other's reset
at the first or second edge of its own clock after the pin falls, and runs as usual
until then. While the other side is in reset, the write side drops PCS words and the
read side sends zeros as an underrun. Both sides clear their pointers, and each
ignores the crossed pointer until both resets have ended and three of its own cycles
have passed, which flushes its two-stage copy. A PCS reset alone empties the buffer,
and the read side sees that as an underrun, never as a pointer jump (finding R2).
After either reset the write side stores nothing until a new frame start
(``pcs_sof``).

After a core reset, the read side clears its pointer on the first quarter edge after
the divider restarts, at most three core cycles (2.7 ns) after the pin rises. The
write side releases its notification through three ``clk_pcs`` flops and then waits
three cycles, so the copy of the read pointer that it first trusts was sampled at
least three PCS cycles (7.7 ns) after the pin rose, when the cleared pointer is already
stable.

The register block is on ``clk_half``. A half-ready flag, set when the half logic
leaves reset, is synchronized into ``clk_ctrl`` by two flops that ``rst_core_n``
clears asynchronously. The control side acknowledges only while the flag is set, so
the register port never acknowledges while the register block is in reset, and a
request that a core reset interrupts is sent again once the flag returns.

No port accepts a transfer while the logic behind it is in reset.

================  ===============================  ===========================================
Port              Logic behind it (reset)          While that logic is in reset
================  ===============================  ===========================================
``pcs_*``         write side (``rst_pcs_n``),      Words are dropped. After the reset, words
                  read side (``rst_core_n``)       are stored from the next ``pcs_sof`` on.
``ctrl_*``        control side (``rst_ctrl_n``),   ``ctrl_ack`` stays 0. A raised request
                  register block (``rst_core_n``)  stays pending and is carried out once.
``dac_skew_err``  skew loop (``rst_core_n``)       The integrator is held at 0.
================  ===============================  ===========================================

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay low until every side that it affects has seen it and returned to an
idle state, so that no stale value is in flight when it is released. The counts below
take three cycles of the receiving clock for every crossing, one more for the register
behind a reset notification, and one cycle for a flop with a synchronous reset to
clear.

============  ====================================================  ==========================  =======
Reset         Chain that must end while the pin is low              Count                       Time
============  ====================================================  ==========================  =======
rst_ctrl_n    The control side drops its request, the half side     1 x 4.000 + 3 x 1.776 +     23.1 ns
              sees it fall and lowers its acknowledge, and the      1 x 1.776 + 3 x 4.000
              control side's synchronizer has taken that in.
rst_pcs_n     The read side learns of the reset and clears its      4 x 3.551 + 1 x 3.551       17.8 ns
              pointer and copies.
rst_core_n    The write side learns of the reset and clears its     4 x 2.560 + 1 x 2.560       12.8 ns
              pointers and copies. (The half-ready flag is
              cleared at once and seen on the next clk_ctrl edge,
              4.0 ns.)
============  ====================================================  ==========================  =======

The specification's minimum is 40 ns for each pin. It covers the longest chain, 23.1
ns, with 16.9 ns (more than four ``clk_ctrl`` cycles) to spare. One figure for all
three pins lets the chip drive them from one reset controller. Every clock must run
while any reset is low.

After the pins rise, the following happen without further action. The core logic
leaves reset within three core cycles (2.7 ns) and the half and quarter logic 16 core
cycles later (14.2 ns). The half-ready flag reaches the control side within three
``clk_ctrl`` cycles (12 ns), and a request that waits across the reset is acknowledged
by the ninth ``clk_ctrl`` edge after the half logic leaves reset, at most 52.9 ns after
``rst_core_n`` rises. Each side's notification of the other side's reset ends at the
third edge of its own clock after the pin rises (one later if its synchronizer takes
the rise late). Each side then trusts the other's pointer three of its own cycles after
both resets have ended on its side: the write side from the fifth ``clk_pcs`` edge
after ``rst_pcs_n`` rises or the sixth after ``rst_core_n`` rises, and the read side
from the sixth ``clk_quarter`` edge after ``rst_pcs_n`` rises or the third after its own
release.

Latency
-------

The bound is 22 core cycles from the quarter edge at which the SRAM reads a buffer
word to the core edge at which the DAC register row launches the first output computed
from its last sample. The plan's count is 17.

=========================================================  ============
Stage                                                      Core cycles
=========================================================  ============
SRAM read to gearbox slice register (slice 3 is the last)  4
Window register                                            1
Lane input register                                        1
Products (two stages, carry-save)                          2
Tap sum (two stages) and rounding to 16 bits               3
Exchange register                                          1
Trim products and sum                                      3
Lane output register                                       1
DAC register row                                           1
Total (plan)                                               17
=========================================================  ============

The count is the plan's and leaves 5 cycles under the bound. The testbench measures
17 cycles (``FIGURE max_read_to_dac_cycles``, run bench-1; the delay is fixed, and every checked sample is aligned to it). The
sustained workload prints ``FIGURE dac_samples_per_cycle``, which is 8 at full rate.

Lane boundary budgets
---------------------

Every lane port is registered at its pin. ``br_out`` and ``dac_out`` come straight
from a flop, and every input is captured in a flop next to its pin. The lane keeps at
most 15% of a core period, 133 ps, on each core port, and its own configuration sets
these budgets. The rest of the cycle is the top's, for its route, the clock skew and
OCV (finding R3). The longest same-cycle path is the exchange from lane 0 to lane 6,
six lane pitches or about 360 um.

The half ports that the top launches on ``clk_half`` (``coef_*``, ``trim_coef``) run on a
period twice as long, and the lane keeps 25% of it, 443.9 ps, on each. ``rst_half_n`` is
captured on ``clk_half`` too, but the top launches it from the clock unit's release
register on ``clk_core``, so its path has one core period, and it keeps the core ports'
133 ps. The 15% rule was set for the
core ports' same-cycle exchange; given to the half ports as the same 133 ps, it left
their port registers about 17 ps between setup and hold (40 ps of setup uncertainty,
the setup time and the derate on the reference register's and the port register's
arrival), which three layouts (lane-route-1 to lane-route-3) could not close with hold
repair. A quarter of the half period leaves the top 1,291.7 ps on each half path after
its 40 ps of uncertainty, still more than twice the exchange's 597 ps, and the lane about
300 ps of setup room for the hold delay that its port registers need.

===========================================  ===========================================  =========
Path                                         Top's share                                  Figure
===========================================  ===========================================  =========
``br_out`` lane 0 to ``nbr_in`` lane 6       887.8 - 2 x 133 - 25                         597 ps
Same path, after the 100 ps skew limit       597 - 100                                    497 ps
Same path with 40% kept by each lane         887.8 - 2 x 355.1 - 25 (52.6 after skew)     152.6 ps
Window, ``bank_sel`` to a lane input         887.8 - 133 - 25                             730 ps
``dac_out`` to the DAC register row          887.8 - 133 - 25                             730 ps
``coef_*``, ``trim_coef`` (clk_half)         1,775.6 - 443.9 - 40                         1,292 ps
DAC register row to pin (355 ps outside)     887.8 - 355 - 25                             508 ps
``pcs_*`` pin to input register              2,560 - 1,150 - 80                           1,330 ps
``dac_skew_err`` pin to register             3,551.1 - 1,775 - 80                         1,696 ps
``ctrl_*`` pin to register, and back         4,000 - 2,000 - 100                          1,900 ps
===========================================  ===========================================  =========

Port budgets count from the mean clock arrival at the port registers. Every other top
port, and every port in shift mode, gets 40% of its period each way.

For hold, each functional lane input counts on 40 ps from the launching clock edge
(-min 40 ps), at every corner and in both modes. Every such input is launched by a
register at the top or in another lane; the least clock-to-output of SDFHx1 or DFFHQNx1
in LVT is 50 ps at SS and 26 ps at FF. Where a path at the top is shorter than 40 ps at
TT or FF, the top's own timing on the lane's views holds it to the lane's hold arcs, and
the top's hold repair adds the delay on its side, where these paths have their setup
room (over 600 ps on the exchange, over 1.2 ns on the half ports). Inside the lane the
half input ports had little room either way while they had the 133 ps share: it held
40 ps of setup uncertainty, about 20 ps of setup time and the derate on both the
reference register's and the port register's arrival, which OpenSTA counts from the
clock pin without reconvergence credit, while hold asks for 8 ps of uncertainty and the
hold time. On the half tree of lane-route-2 (about 260 ps at SS) setup slack plus hold
slack was 12 to 19 ps on these paths, and on the scripted tree below about 24 ps before
alignment; lane-route-3 ended 2.0 to 3.6 ps short of hold on them. The 443.9 ps share
adds about 310 ps to that sum.

The lane's half clock tree is built by ``flow/scripts/lane_clock_tree.tcl`` before the
tree builder, which then builds ``clk_core`` alone. Every half path has the same levels:
the clock pin, one root buffer (BUFx24) at the pin, the two bank clock gates (made
ICGx8DC, strong enough to drive their leaves directly, and moved amid them) or one branch
buffer for the ungated registers, and a leaf buffer (BUFx24) for each group of at most 24
registers within 20 um, grouped by halving the longer side of their box. The tree
builder's own half tree had one bank level more and two delay buffers on the ungated
branch; the scripted tree brings the half registers' mean from about 260 ps to about 185
ps at SS (placement parasitics).

After the lane's tree is built, ``flow/scripts/align_port_registers.tcl`` moves each
input port register that is clocked more than 6 ps ahead of its target behind a buffer
of its own leaf, to its clock's mean arrival (the half ones went to 4 ps after it while
their share was 133 ps and their setup window the narrower one). Output port registers clocked more than
8 ps after 10 ps ahead of the mean move one level up the tree. After timing repair,
``flow/scripts/port_hold.tcl`` gives each input port register short of 6 ps of hold one
buffer in front of its data pin: the fastest of BUFx2 in SLVT, LVT and RVT that reaches
6 ps of hold and keeps 3 ps of setup on the placement parasitics, or else the one that
gains most hold with that setup kept. The resizer's own hold repair had refused these
paths, since its estimate of a buffer's delay left no setup. Output port registers clocked
late get a buffer of their own, fed from two levels up, one buffer's delay earlier. Inputs are
driven by BUFx2_ASAP7_75t_R and outputs load 5 fF.

Floorplan
---------

The outline follows from the cell estimate and the utilization targets. The first
estimate is 25,000 cells per lane at about 0.12 um\ :sup:`2` each and 16,000 cells at
the top. The synthesized area replaces these figures in the run record (``runs/``).

=================================  ========================================  =================
Item                               Derivation                                Figure
=================================  ========================================  =================
Lane cell area                     25,000 x 0.12 um2                         3,000 um2
Lane outline at 58%                3,000 / 0.58                              5,172 um2, about
                                                                             50 x 104 um
Lane row width                     8 x 50 + 7 x 10 (channels)                470 um
Top cells                          16,000 x 0.12 um2                         1,920 um2
SRAMs                              12 x 8.36 x 33.6 um                       3,371 um2
Lanes                              8 x 5,200 um2                             41,600 um2
Core at 52%                        (1,920 + 3,371 + 41,600) / 0.52           90,200 um2
Core outline                       470 + 10 + 40 (east column) by            520 x 173 um,
                                   15 + 104 + 54                             89,960 um2
Aspect ratio                       520 / 173                                 3.0
Utilization                        46,891 / 89,960                           52.1 %
=================================  ========================================  =================

The top's 52% is counted as the flow counts it, with its own cells, the SRAMs and the
lane partitions over its core. Counted as top cells alone over the area left between
lanes (1,920 over 48,360 um2), it would be 4%. To reach 52% that way, with the SRAMs
included, the core could only be 41,600 + 5,291 / 0.52 = 51,800 um2, which at 3:1 is
394 x 131 um and narrower than the 470 um lane row. Eight lanes in one row under a 3:1
outline cannot meet it.

Both outlines were fixed at RTL freeze from the frozen netlist, by the same rules:
the lane's 44.01 um core at 58% gives 46.17 x 106.11 um (4,899 um2 of die, goal at most
4,925), and the top at 52% with eight lanes and twelve SRAMs gives 486.54 x 178.74 um
(86,964 um2, goal at most 87,400). The flow sets them from ``LANE_DIE_AREA`` and
``TOP_DIE_AREA`` and their core areas, so that a rebuild repeats them; the outline
scripts still report what the rule would give on the netlist of the run.

The channels between lanes may be at most 12 um wide. The plan uses 10 um, which gives
the 520 um width with the east column and one more 10 um channel.

=============  =====================  ==========================================================
Region         Size (um)              Contents
=============  =====================  ==========================================================
South strip    520 x 15               DAC pins and register row, ``dac_skew_err`` and
                                      ``dac_sync`` pins, the skew-error input register,
                                      clock entry, dividers and reset unit,
                                      the balanced clock trees, the exchange bus and its copy
                                      registers
Lane row       470 x 104              ``fpi_lane`` x 8 west to east, each 50 x 104, orientation
                                      N in all lanes, lane k's west edge at 60k (before
                                      the lane's own core margin)
East column    40 x 104               PCS pins at its south edge, the PCS input register, the
                                      deframer and the write side. The PCS bus to the SRAMs runs
                                      north in this column past the lane row.
Top strip      520 x 54               SRAM row over lanes 4 to 6, read side and gearbox over
                                      lanes 3 and 4, window bus along its south edge, skew loop
                                      and register block over lanes 0 to 2, ``ctrl_*`` pins on
                                      the north edge, test pins and the top's own scan ports
                                      on the north edge at the west, each lane's scan ports
                                      on the north edge above the lane (M7)
=============  =====================  ==========================================================

The SRAM row sits along the north part of the top strip between x = 240 and 410 um.
All signal pins of ``fakeregfile_128x64`` (8.36 x 33.6 um) are on M4 along one long
edge, so the twelve macros are placed as six mirrored pairs whose pin edges face a
shared channel. Over those 170 um the macros take 100.3 um, which leaves about 11.6 um
per pair for its pin channel and the gap to the next pair. The gearbox is placed at
the row's west end, to keep the one-cycle read path from the macros short. The write
side's bus arrives at the row's east end from the east column, on ``clk_pcs``, where a
longer route is acceptable.

Below the SRAM row, about 20 um of the strip hold the gearbox, the read side and the
bus band along the south edge. That band carries the 84-bit window, the coefficient
bus, the eight ``coef_we``, ``bank_sel`` and both sets of trim taps (about 220 wires)
to the lanes' north pins.

The busiest vertical cut of the south strip lies between lanes 3 and 4. It carries 4 x
16 exchange wires per phase (128 in all) and the 56 ``dac_out`` bits that cross to
pins on the other half, 184 wires against 312 M4 and 234 M6 tracks in 15 um (pitches
of 48 and 64 nm), before the clock trees and supply straps take their share. The
exchange values that cross are the outputs of slots 0 and 1 going east and the copies
of slots 2 and 3 going west.

Pins
~~~~

``dac_data`` is in the DAC's order, bit-interleaved with lanes 0 to 7 west to east
within each bit, so ``dac_data[8*b+k]`` (bit b of lane k) rises in index from west to
east. Its 112 pins are spread evenly under the lane row, indices 0 to 55 west of the
channel between lanes 3 and 4 and 56 to 111 east of it, about 4.1 um apart. That
channel holds ``clk_core``, ``rst_core_n``, ``dac_sync`` and ``dac_skew_err``. The 258
PCS pins and ``clk_pcs`` and ``rst_pcs_n`` are at the south edge of the east column,
where at three M5 tracks each (144 nm) they take 37.4 of its 40 um.

Each lane has 135 pins on its north edge (window, coefficient, bank select, trim, test
and scan ports) and 82 on its south edge (``br_out``, ``nbr_in``, ``dac_out``, clocks
and resets).

Power grid
----------

Lanes use M1 to M6 and bring their supply out on M6. The top uses M1 to M7, with M7
straps over the whole die joined to the lanes' M6 pins. The SRAMs have their supply
pins on M4. Over the SRAM row, M5 straps meet those pins, and horizontal M6 straps
join the M5 straps to M7, because M5 and M7 both run vertically and never cross
(finding R5). The top's supply pins are its M7 straps, where the chip's upper mesh
lands.

Static IR drop is limited to 3% per rail at SS. The drops of the two levels add, so
the limit is shared.

=========================  ==========  =============
Level                      Share       At 0.63 V
=========================  ==========  =============
``fpi_lane``               2.0 %       12.6 mV
``peregrine_fpi``          1.0 %       6.3 mV
Total                      3.0 %       18.9 mV
=========================  ==========  =============

Each SRAM is counted at 3 mW, so the SRAM row draws 36 mW, about 57 mA at 0.63 V. The
cells' power for the analysis comes from the sustained workload's activity.

Sizing and cell mix
-------------------

TAPS, the taps per branch, is the parameter that moves size most. It changes the
branch length and the coefficient bank size (2 x TAPS x 14 bits), never the
throughput.

=====================  ==============================================
Item                   Figure
=====================  ==============================================
TAPS, planned          12
TAPS, accepted         10 to 14
TAPS, chosen           14, whose lane comes nearest 25,000 cells
                       in the first synthesis (run lane-synthesis-1)
Cells per lane         25,064 at the first synthesis, 19,434 with the
                       implementation flow's synthesis
SLVT share             at most 35% of cells, at each level
=====================  ==============================================

Scan
----

``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains, shifted at 200 MHz in the
shift mode.

===========  =====================================================
Chains       Contents
===========  =====================================================
[4k+c]       chain c (0 to 3) of lane k (0 to 7)
[35:32]      top, core family (``clk_core``, ``clk_half``,
             ``clk_quarter``)
[38:36]      top, ``clk_pcs``
[39]         top, ``clk_ctrl``
===========  =====================================================

The top's chains are grouped by clock pin, and no chain mixes ``clk_pcs``,
``clk_ctrl`` and the core family. The PCS side holds the input register and the
deframer's 256-bit datapath, about as many flops as the core family's top logic, so it
gets three chains. A chain link from a ``clk_half`` or ``clk_quarter`` flop to a
``clk_core`` flop, or back, goes through a lockup latch (DLLx1), in the lanes and at
the top (finding R6). The floorplan and scan check traces each chain and fails on a
link between two clocks of the family that passes no lockup latch; it was seen to fail
on the lane's layout with its one latch bypassed. Synchronizer flops are left out of the chains, so that each
first stage drives only its second stage (finding R8). The lane's bank clock gates
take their test enable from ``scan_en``. Chain lengths are reported by the scan run in
``runs/``, and the scan shift simulation passes a pattern through each chain.

Timing corners
--------------

Every mode is timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with extracted
parasitics and 5% OCV on cells and nets. The SRAM has only a typical view (0.7 V, 25
C), so its instances carry 10% derates, and every figure on a path through an SRAM is
an estimate.

Hand-off views
--------------

=====================================  ==================  ======================================
View                                   Level               Notes
=====================================  ==================  ======================================
GDS                                    ``peregrine_fpi``   lanes and SRAMs merged
LEF                                    ``fpi_lane``        abstract of the hardened lane
Liberty, SS, TT and FF                 ``fpi_lane``        one corner per session, from an SDC
                                                           without ``set_driving_cell``
Liberty, SS, TT and FF                 ``peregrine_fpi``   written the same way
Netlist                                both                final, after routing
SPEF                                   both                from the final extraction
SDC, ``func`` and ``shift``            both
Insertion delays and crossing skews    flat hierarchy      from the flat-timing script, per
                                                           clock, corner and mode
=====================================  ==================  ======================================

Each Liberty view is written in a session with one corner loaded, because with several
loaded every view gets the slow clock-to-output. The SDC for the views sets no driving
cell on the clock ports, because the timing model writer would count it into every arc
(about 25 ps in ASAP7) and the chip would count it again. The Makefile's hand-off
target builds these views.

Release 1.2: integrator preset (ECO 1)
--------------------------------------

Release 1.2 adds ``SKEW_LOAD`` (0x016), which loads the skew loop's integrator
(``doc/interface.rst``, "Integrator preset"). Because chip integration already holds the
views of release 1.1, the change is made as an ECO on release 1.1's routed top, and
nothing that integration holds moves except the cells of the change. The lane is not
touched, and no register, port, pin, clock or scan chain changes.

The RTL of release 1.1 stays as it is in ``rtl/``, from which every release's lane is still
built exactly. The change is a set of patches in ``eco/``, which ``make
eco1-source`` applies to a copy of ``rtl/``, ``tb/``, ``model/`` and ``sim/`` in
``build/eco1/src``:

==================  ================================================================
Patch               Change
==================  ================================================================
``rtl.patch``       The register block decodes a write of ``SKEW_LOAD`` into a load
                    strobe with the 16-bit value, and the skew loop loads
                    ``{value, 4'b0000}`` as the last choice at the integrator's input.
                    Neither adds a register.
``model.patch``     The reference model's ``SKEW_LOAD`` and its tests.
``tb.patch``        The testbench's preset test.
==================  ================================================================

The ECO stage (``make eco1``, ``flow/eco1.mk``) runs on release 1.1's routed top after
its timing ECO stage:

1. The patched copy is synthesized with the top's own settings (``make eco1-synth``).
2. ``scripts/eco_cones.py`` finds the registers whose next state differs between the
   released and the patched netlist. Endpoints whose cone has the same structure in both
   are equal. The others are simulated with the same random words in both, compared as
   BDDs, and what the BDDs cannot decide is proved with ABC. The script stops if a
   register outside the integrator changes, or if an endpoint stays undecided. It writes
   the new fan-in cones of the changed registers as a plan, with the register outputs
   that feed them.
3. ``flow/scripts/eco1.tcl`` (step ``edit``, func mode) builds the new cones in the
   routed database, moves the changed registers' inputs to them, and removes the old
   logic that then drives nothing. Fill is taken out of a window around the changed
   registers, which grows until it holds three times the new cells' area, and the new
   cells are legalized there with every other cell locked. Where a register output that
   feeds the new cones also feeds unchanged paths with less than 100 ps of setup slack,
   the new loads hang on a buffer at the net's existing pin nearest to them (release
   1.3).
4. The changed paths are repaired with placement parasitics at SS and FF, in func mode
   (step ``edit``) and then in shift mode (step ``repair``). Every cell and net that does
   not touch a new cell carries the database's dont-touch flag meanwhile, so the repair
   can change nothing else. The repair reads the flow's ``DONT_USE_CELLS`` (release
   1.3).
5. Step ``route`` routes the changed nets incrementally, fills, compares every cell with
   the start database (no start cell may move, and only the old logic and fill may be
   missing), writes the database, extracts it and reports the changed paths.
6. ``scripts/eco1_compare.py`` times the unchanged endpoints behind every net whose
   loads changed against the start, after the repair and after routing, and
   ``flow/scripts/eco1_cells.tcl`` lists the layout's cells that ``DONT_USE_CELLS``
   names (release 1.3).
7. ORFS's final report and GDS steps write ``6_final.*`` as for the base layout.

Threads are pinned (``ECO1_CORES``), so a clean checkout repeats the layout.
``signoff/peregrine_fpi_eco1.toml`` signs the result off with the top's locked limits
under their own name and a ``[frozen]`` table whose start is release 1.1's routed top.

Release 1.3: ECO 1 respin
-------------------------

Release 1.3 carries the same change as release 1.2, with the same patches, on the same
start (release 1.1's routed top after its timing ECO stage), and is signed off by the
same configuration. Only the ECO stage changed, so that the layout spends no margin of
the unchanged logic:

Shared nets
   The new cones read 69 register outputs that also feed unchanged logic. Release 1.2
   hung the new loads on those nets directly. One of them, the output of
   ``u_clock_reset.rst_half_sync_n``, then ran 45 um into the top strip, and its slew at
   SS rose from 53 to 144 ps. Every path from that register lost about 63 ps. Release
   1.3 times each shared net's driver before the change. Where the worst setup slack
   through it is below 100 ps (``ECO1_ISOLATE_BELOW``), a buffer
   (``ECO1_ISOLATION_CELL``) is placed at the net's existing pin nearest to the new
   loads and drives them, so the shared net gains one pin beside its old route. Only
   setup decides, because a new load can only delay the net and so costs no hold.
Comparison with the start
   After the repair (placement parasitics) and after routing (the stage's extraction
   against the start's), ``scripts/eco1_compare.py`` times every endpoint in the
   fan-out of the nets whose loads changed, except the 20 changed registers, in func
   and shift mode at SS and FF. Each database, mode and corner is timed in a session of
   its own, because with both corners loaded the divided clocks take the slow corner's
   latency at the fast one too. The stage stops when an endpoint that had less than
   100 ps of slack at the start loses more than 10 ps after routing.
Cell list
   The repairs now read the flow's ``DONT_USE_CELLS``, which keeps the kit's weak
   ``*xp*`` and ``*x1p*`` cells from the resizer. Release 1.2's hold repair had placed
   an HB4xp67 delay cell. ``flow/scripts/eco1_cells.tcl`` lists every cell of the
   final layout that the list names, with its origin, and fails on one that the stage
   added.

The list names cells of four origins in the layout. Fill (``FILLERxp5``) is physical
only. The scan flops (``SDFHx1``) are swapped in by the scan stage, because synthesis must
not map to them. Release 1.1's timing ECO stage (``flow/scripts/eco.tcl``) may place the
HB1xp67 delay cell by name in front of a register input whose hold ``repair_timing``
could not close: one delay cell there gives the hold of a chain of buffers, on a single
short net where its weak drive does not matter, and the stage keeps it only where the
input keeps its setup margin. On release 1.1's top it placed none (``ECO: 0
HB1xp67_ASAP7_75t_R cells inserted for hold``). The two HB1xp67 cells of the top
(``load_slew8307`` and ``load_slew8309``) come from the base flow instead: the slew
repair of ``flow/scripts/place_repair.tcl`` runs in the detailed placement step, which
does not apply ``DONT_USE_CELLS``, and it buffered two long nets with them. That is the
defect that the ECO 1 stage had, in the frozen flow of release 1.1, so both cells stay.
They drive one net each and meet every slew and timing limit at sign-off. The ECO 1
stage places no cell by name and uses no listed cell.

Speed grade 1228
----------------

Speed grade 1228 is the same block at a core clock of 1.2288 GHz, for a part that drives
its DAC at 9.8304 GS/s. The core clock is six times the 204.8 MHz DOCSIS sample clock,
and ``clk_half`` and ``clk_quarter`` are divided from it as in release 1.x. The grade
carries release 1.4's function. It is built from the released ``rtl/`` with
``eco/rtl.patch`` and ``eco/eco2/rtl.patch`` and judged by the same testbench (``tb/``
with ``eco/tb.patch`` and ``eco/eco2/tb.patch``) and reference model, which ``make
eco2-source`` patches into ``build/eco2/src``. Both levels are implemented again from
synthesis to GDS beside the released design, and release 1.3 stays the hand-off at
1.1264 GHz. The modules, ports, clocks, modes and instances keep their names, so the
chip's scripts and the hand-off views keep theirs.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

=============  ===========  ===========  ============  ===========
Clock          Frequency    Period (ps)  Release 1.x   Setup unc.
                                         period (ps)   (ps)
=============  ===========  ===========  ============  ===========
clk_core       1.2288 GHz   813.802      887.784       25
clk_half       614.4 MHz    1,627.604    1,775.568     40
clk_quarter    307.2 MHz    3,255.208    3,551.136     80
clk_pcs        390.625 MHz  2,560        2,560         80
clk_ctrl       250 MHz      4,000        4,000         100
=============  ===========  ===========  ============  ===========

Hold uncertainty is 8 ps on every clock, and the shift mode runs every clock port at 5,000
ps, as in release 1.x. The constraints compute the crossing bounds from the periods. The
crossings into and out of ``clk_half`` are bounded by 1,628 ps, the half-ready flag's
release (launched on ``clk_core``) by 814 ps, and the buffer pointers keep 2,560 ps. The
longest reset chain, that of ``rst_ctrl_n``, becomes 22.5 ns (4.000 + 3 x 1.628 + 1.628 +
3 x 4.000), that of ``rst_pcs_n`` 16.3 ns (4 x 3.255 + 3.255), and that of ``rst_core_n``
stays 12.8 ns. The minimum of 40 ns stands. After ``rst_core_n`` rises the core logic
leaves reset within 2.4 ns and the half and quarter logic 13.0 ns later, and a request
that waits across the reset is acknowledged at most 51.5 ns after the pin rises.

Figures kept in their own unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other figure of the specification stands for the grade in its own unit. A figure
given in picoseconds stays in picoseconds and so takes a larger share of the shorter
periods.

==================================  ===================================================
Target                              Figure
==================================  ===================================================
DAC output delay                    355 ps
PCS input delay                     1,150 ps
Skew-error input delay              1,775 ps
Register port delay                 2,000 ps each way
Insertion delay at lane flops       core 595 ps, half and quarter 714 ps
Skew within a clock                 100 ps at lane flops
Skew of core to divided clocks      100 ps at every crossing register pair
SLVT share                          at most 35% of cells, at each level
Starting utilization                58% in lanes, 52% at the top
Channels between lanes              at most 12 um
Outline                             rectangle of about 3:1 with its long side south
Routing layers                      M1 to M6 in lanes, M1 to M7 at the top
Static IR drop                      3% per rail (2.0% lane, 1.0% top), 3 mW per SRAM
Throughput                          8 samples per core cycle
Buffer read to DAC pins             at most 22 core cycles
Reset length                        at least 40 ns on each pin
==================================  ===================================================

The splits of insertion delay and skew between the top and the lane stay as given under
"Clock trees". The figures that follow from the sample rate are set again below: the idle
cycles that the PCS may leave, and the buffer's depth and fill targets in time.

Throughput and buffer of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ====================================  ================
Quantity                    Derivation                            Figure
==========================  ====================================  ================
Input sample rate           4 x 1.2288 GHz                        4.9152 GS/s
DAC sample rate             8 x 1.2288 GHz                        9.8304 GS/s
Sample stream               4.9152 GS/s x 12 bits                 58.98 Gb/s
Buffer word rate            192 bits x 307.2 MHz                  58.98 Gb/s
PCS bus                     256 bits x 390.625 MHz                100 Gb/s
Payload share needed        58.98 / 100                           58.98 %
Payload share, L = 96       96 / (96 + 2)                         97.96 %
Payload share, L = 3        3 / (3 + 2)                           60.00 %
Idle PCS cycles allowed     1 - 58.98 / 97.96 (L = 96),           39.8 %, 1.7 %
                            1 - 58.98 / 60.00 (L = 3)
Buffer words per PCS cycle  307.2 / 390.625                       0.786
Published pointer rate      1 word per PCS cycle, 1 / 0.786       1.27 x the need
Buffer depth                512 words x 16 samples / 4.9152 GS/s  1.67 us
Longest frame               96 x 4 / 3                            128 words
Fill target range           1 to 512 - 128                        1 to 384 words
Largest fill target         384 words x 3.255208 ns               1.25 us
Reset fill target           192 words x 3.255208 ns               0.625 us
==========================  ====================================  ================

The lanes now take 58.98 Gb/s of the 100 Gb/s bus, against 54.07 Gb/s in release 1.x.
Back-to-back frames of 3 payload words carry 60% payload, only 1.7% more than the lanes
consume, so with such frames the PCS may leave at most 1.7% of its cycles idle (9.9% in
release 1.x). With frames of 96 payload words it may leave at most 39.8% (44.8%). For
back-to-back frames of L payload words the limit is 1 - 0.5898 (L + 2) / L, for example
31.2% at L = 12 and 39.4% at L = 72. To two decimals the limits are 39.79% and 1.70%, at
the nominal ``clk_pcs`` period of 2,560 ps. A PCS that leaves 9.9% of its cycles idle with
3-word frames, as release 1.x allows, delivers 54.1 Gb/s, and the buffer then runs empty
from its reset fill in about 7.5 us (finding S1). The published pointer still advances 27%
faster than words are needed on average, and it catches up with the committed pointer
between frames while the frames bring less than one buffer word per ``clk_pcs`` cycle.

The buffer keeps its twelve SRAMs and 512 words. At 4.9152 GS/s they hold 1.67 us of
signal instead of 1.82 us, so the chip's fiber delay budget is 8% shorter with this grade.
Keeping 1.8 us would take a second rank of twelve SRAMs and another outline, which would
be a derivative of its own (finding S4). The fill target keeps its range in words, so the
largest target gives 1.25 us of delay instead of 1.36 us, and the reset value of 192 words
gives 0.625 us instead of 0.68 us.

Lane boundary budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's port path is a register's clock offset, its clock-to-output delay and a short
wire, and none of these shrinks with the period. The lane therefore keeps its shares of
release 1.x in picoseconds: 133 ps on every core port and on ``rst_half_n``, and 443.892 ps
on the half ports (``coef_*``, ``trim_coef``). At 15% of the grade's core period (122.1 ps)
the lane, which signed off with +3.2 ps of setup on its input port registers against 133
ps (lane-route-5), would start about 7.7 ps short (finding S2). The top absorbs the shorter
period, and the lane's port budgets become 813.802 - 133 = 680.802 ps on the core ports and
1,627.604 - 443.892 = 1,183.712 ps on the half ports.

===========================================  ===========================================  =========
Path                                         Top's share                                  Figure
===========================================  ===========================================  =========
``br_out`` lane 0 to ``nbr_in`` lane 6       813.802 - 2 x 133 - 25                       523 ps
Same path, after the 100 ps skew limit       522.8 - 100                                  423 ps
Window, ``bank_sel`` to a lane input         813.802 - 133 - 25                           656 ps
``dac_out`` to the DAC register row          813.802 - 133 - 25                           656 ps
``coef_*``, ``trim_coef`` (clk_half)         1,627.604 - 443.892 - 40                     1,144 ps
DAC register row to pin (355 ps outside)     813.802 - 355 - 25                           434 ps
``pcs_*`` pin to input register              2,560 - 1,150 - 80                           1,330 ps
``dac_skew_err`` pin to register             3,255.208 - 1,775 - 80                       1,400 ps
``ctrl_*`` pin to register, and back         4,000 - 2,000 - 100                          1,900 ps
===========================================  ===========================================  =========

The same-cycle exchange from lane 0 to lane 6 keeps 523 ps for the top's route, skew and
OCV, against 597 ps in release 1.x. The hold rule for lane inputs (40 ps from the launching
edge) is unchanged.

Configurations
~~~~~~~~~~~~~~

The grade has configurations of its own and shares every script and constraint file with
release 1.x.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``designs/fpi_lane_1228.json``, ``designs/peregrine_fpi_1228.json``
     - Design descriptions at the grade's periods. Every bench run gets
       ``+period_ns=0.813802``, and the top takes the patched sources of ``build/eco2/src``.
   * - ``signoff/fpi_lane_1228.toml``, ``signoff/peregrine_fpi_1228.toml``
     - Sign-off configurations, each including its locked limits file
       (``signoff/fpi_lane_1228.limits.toml``, ``signoff/peregrine_fpi_1228.limits.toml``),
       with ``CORE_PERIOD_PS`` at 813.802 in both modes. The lane's configuration holds
       the port budgets above.
   * - ``flow/fpi_lane_1228/config.mk``, ``flow/peregrine_fpi_1228/config.mk``
     - Release 1.x's flow settings, with ``CORE_PERIOD_PS`` and ``ABC_CLOCK_PERIOD_IN_PS`` at
       813.802, the grade's lane views and layout for the top, and the patched sources for
       its synthesis.
   * - ``flow/grade1228.mk``
     - Make targets ``lane-1228-STAGE`` and ``top-1228-STAGE`` (``synth``, ``floorplan``,
       ``global-place``, ``place``, ``cts``, ``route``, ``final``), ``lane-1228-views``,
       ``ci-lane-1228-place``, ``check-floorplan-lane-1228`` and
       ``check-floorplan-top-1228``.

One constraint source serves both grades. ``constraints/fpi_lane.sdc`` and
``constraints/peregrine_fpi.sdc`` take the core period from the environment variable
``CORE_PERIOD_PS``, which the grade's flow settings, sign-off configurations and view and CI
targets set to 813.802. When it is unset they use 887.784. The lane's half-port share is
written as 443.892 ps, which is exactly 25% of release 1.x's half period, so the release's
constraints are unchanged. The released design stays as it is (``rtl/``, ``eco/``, the base
flow and the ECO stages), and ``make signoff`` still builds release 1.4's lane and top. The
grade's layouts are kept in folders of their own, ``build/flow/fpi_lane_1228`` and
``build/flow/peregrine_fpi_1228``.

``make signoff-1228`` (``scripts/signoff_1228.sh``) builds both levels of the grade to GDS,
runs the sign-off command on both configurations, and runs the project's own checks on the
grade's layouts: scan shift, four-state, floorplan and scan plan, flat timing with the
clock figures, and utilization. It also runs the top's timing ECO stage and writes the
hand-off views (``make handoff-1228``). ``make signoff-early-lane-1228`` and ``make
signoff-early-top-1228`` run the early sign-off on the grade's placed lane and on its
top's netlist.

Timing study and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing study (run study-1228-1) placed both levels at the grade's periods and timed
each path class at SS. Every class came within 5% of the period at placement: the least
were the lane's output ports (-2.1 ps, which the flow's port alignment after the tree
closes, as in release 1.3) and the top's scan outputs in func mode (+2.9 ps). The buffer
read data, expected near -40 ps, had +201.1 ps, and the read select +53.0 ps, so the read
data keeps its ``clk_core`` capture and the grade takes no RTL patch of its own. On the
routed top of the first full pass the read data keeps +55.2 ps and the read select +10.7
ps, the top's worst setup path (run top-1228-1).

The grade's RTL is frozen as release 1.4's: the released ``rtl/`` with ``eco/rtl.patch``
and ``eco/eco2/rtl.patch``, TAPS 14, 17 core cycles from buffer read to DAC pins. The grade
keeps the release's outlines, which release 1.3's netlists gave at the grade's periods at
58% and 52% starting utilization (run study-1228-1):

=====  ===============================  ===============================  ============
Level  Die (um)                         Core (um)                        Die area
=====  ===============================  ===============================  ============
Lane   46.170 wide, 106.110 high        44.010 x 103.950 (57.9%)         4,899.1 um²
Top    486.540 wide, 178.740 high       484.380 x 176.580 (51.9%)        86,964 um²
=====  ===============================  ===============================  ============

The lane's synthesized netlist at 813.802 ps equals the release's byte for byte, since
ABC's delay target does not change its mapping. Later changes to the grade's RTL need a
reason from a report, a review or a failing test, and come as a patch of the grade's own
against the patched sources.

Closure
~~~~~~~

Two settings of the grade's own close what the first full pass missed (runs flat-1228-1
and top-1228-1). Both leave the constraint source of the two grades as it is.

The lane's half-to-core paths lose 50.8 to 77.2 ps at the top, where the core and half
trees part at the divider and run about 480 ps each to the lanes, so the 5% derate takes
both whole. The lane's own trees show none of that. The grade's lane repair after the
tree therefore reads ``flow/fpi_lane_1228/repair.sdc``, the sign-off constraints with a
setup uncertainty of 115 ps from ``clk_half`` to ``clk_core`` (the core clock's 25 ps and
a margin of 90 ps, ``LANE_HALF_CORE_MARGIN``). Sign-off and the lane's views read the
constraints without it (run lane-1228-2).

The top's skew-error inputs have a minimum input delay of 0 against the quarter tree's
insertion, and missed hold by up to 10.0 ps. The grade's timing ECO stage
(``flow/peregrine_fpi_1228/eco.mk``, ``eco_modes.tcl``) repairs the routed top in four
sessions, one for each mode and corner of func and shift at FF and SS, with a hold
margin of 16 ps for the flat timing of the hierarchy and ``BUFx2_ASAP7_75t_R`` as its
delay cell, since the kit's delay cells are barred. Its func SS session also repairs slew
and capacitance within 5% of their limits. It routes the changes once and writes the
``eco`` variant that the top's sign-off reads (runs top-1228-eco-1 and top-1228-2).
