Peregrine-FPI integration notes
===============================

Peregrine-FPI is delivered as one hard block, ``peregrine_fpi``, in ASAP7 at 1.1264 GHz.
It holds eight placements of the hardened lane partition ``fpi_lane`` in one row, twelve
``fakeregfile_128x64`` SRAMs above lanes 4 to 6, and the top's own logic in a strip
along the south edge, a strip along the north edge and a column at the east end. The
block uses M1 to M7 and takes its supply on M7 straps. Every functional input is
captured by a register and every functional output comes straight from one, so each
boundary path ends at a port register of one clock. The behaviour at the ports and in
the registers is given in the interface specification (``doc/interface.rst``), and the
floorplan and clocking are derived in the plan (``doc/plan.rst``). Speed grade 1228 is
the same block at 1.2288 GHz, and the last section gives its figures.

The block is not signed off yet. Each figure below names the run in ``runs/`` that
measured it.

Outline
-------

Both outlines were fixed at RTL freeze. The flow sets them from its configuration
(``flow/peregrine_fpi/config.mk`` and ``flow/fpi_lane/config.mk``), so every rebuild
repeats them.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Die (um)
     - Core (um)
     - Die area
   * - ``peregrine_fpi``
     - ``TOP_DIE_AREA``, ``TOP_CORE_AREA``
     - 0 0 486.540 178.740
     - 1.080 1.080 485.460 177.660
     - 86,964 um\ :sup:`2` (goal at most 87,400)
   * - ``fpi_lane``
     - ``LANE_DIE_AREA``, ``LANE_CORE_AREA``
     - 0 0 46.170 106.110
     - 1.080 1.080 45.090 105.030
     - 4,899 um\ :sup:`2` (goal at most 4,925)

The long side of the block faces south, an aspect ratio of 2.72:1. In the layout of
top-route-2 the lanes stand in orientation R0 from y = 16.08 to 122.19 um, with lane k's
west edge at about 6.1 + 56.17k um, and the SRAMs stand as six mirrored pairs from
x = 230.8 to 389.3 um and y = 128.2 to 161.8 um.

Pins
----

``flow/scripts/top_pins.tcl`` places every pin on the die edge, and the layout of
top-route-2 has them at the positions below. Positions are pin centres in um from the
die's west edge. Pins are on M5 (0.024 x 0.084 um shapes, ``TOP_PIN_LAYER``), except
each lane's scan ports (``TOP_LANE_SCAN_PIN_LAYER``) and half of the PCS pins, which are
on M7 (0.032 x 0.070 um). The east and west edges have no pins.

South edge (y = 0):

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - Order
   * - ``dac_data[0]`` to ``dac_data[55]``
     - M5
     - 7.93 to 213.90
     - index rising west to east, 3.74 um apart
   * - ``dac_skew_err[0]`` to ``dac_skew_err[7]``
     - M5
     - 217.21 to 223.31
     - index rising west to east, 0.87 um apart
   * - ``dac_sync``
     - M5
     - 224.75
     -
   * - ``clk_core``
     - M5
     - 225.76
     - in the channel between lanes 3 and 4
   * - ``rst_core_n``
     - M5
     - 226.76
     -
   * - ``dac_skew_err[8]`` to ``dac_skew_err[15]``
     - M5
     - 228.20 to 234.30
     - index rising west to east, 0.87 um apart
   * - ``dac_data[56]`` to ``dac_data[111]``
     - M5
     - 237.61 to 443.58
     - index rising west to east, 3.74 um apart
   * - ``clk_pcs``
     - M5
     - 450.44
     - at the west end of the east column
   * - ``rst_pcs_n``
     - M5
     - 451.45
     -
   * - ``pcs_valid``, ``pcs_sof``, ``pcs_data[0]`` to ``pcs_data[255]``
     - M5 and M7 in turn
     - 452.51 to 485.46
     - in that order, 0.128 um apart, with ``pcs_valid`` and the even data bits on M5,
       ``pcs_sof`` and the odd data bits on M7

North edge (y = 178.74 um):

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - Order
   * - ``test_mode``, ``scan_en``, ``scan_in[32]`` to ``scan_in[39]``, ``scan_out[32]``
       to ``scan_out[39]``
     - M5
     - 4.76 to 132.49
     - in that order, 7.51 um apart
   * - ``clk_ctrl``, ``rst_ctrl_n``, ``ctrl_req``, ``ctrl_we``, ``ctrl_addr[0]`` to
       ``[11]``, ``ctrl_wdata[0]`` to ``[31]``, ``ctrl_ack``, ``ctrl_rdata[0]`` to ``[31]``
     - M5
     - 156.59 to 300.73
     - in that order, 1.80 um apart
   * - Scan ports of lane k: ``scan_in[4k]``, ``scan_out[4k]``, ``scan_in[4k+1]`` and so
       on to ``scan_out[4k+3]``
     - M7
     - about 10.70 + 56.17k to 47.63 + 56.17k (lane 0 from 10.70, lane 7 to 440.78)
     - in that order, 5.27 um apart, above lane k

``dac_data`` follows the order of the DAC's input flops. Bit b of lane k is
``dac_data[8*b+k]``, so the eight lanes' copies of one bit lie side by side with lane 0
westmost. Bits 0 to 6 of every lane lie west of ``clk_core`` and bits 7 to 13 east of
it. Even lanes drive DAC phase A and odd lanes phase B, and core cycle m carries sample
u[8m] on lane 0 to u[8m+7] on lane 7.

The PCS bus enters at the south-east corner and runs north through the east column to
the SRAM row. On the north edge the M7 scan pins of lanes 0 to 5 share their stretches
with the M5 test and register port pins. Each lane's scan ports stand above that lane,
because their func-mode budget of 40% of a core period left too little time for a route
from the west end (top-route-1 missed setup by up to 44.7 ps on them).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Period, func (ps)
     - Setup uncertainty (ps)
     - Source
   * - ``clk_core``
     - 887.784 (1.1264 GHz)
     - 25
     - the DAC's PLL
   * - ``clk_pcs``
     - 2,560 (390.625 MHz)
     - 80
     - the optical PCS, asynchronous to the others
   * - ``clk_ctrl``
     - 4,000 (250 MHz)
     - 100
     - the system clock, asynchronous to the others

Hold uncertainty is 8 ps on every clock, and in scan shift all three pins run at 5,000
ps. The block makes ``clk_half`` (563.2 MHz) and ``clk_quarter`` (281.6 MHz) itself by
dividing ``clk_core``, and their rising edges fall on rising edges of ``clk_core``.
``clk_pcs`` and ``clk_ctrl`` may have any phase against ``clk_core`` and each other,
because every crossing inside is synchronized.

The clock unit (``rtl/top/fpi_clock_reset.sv``) stands in a 12 x 2.7 um fence at the
``clk_core`` pin (``flow/scripts/top_clock_unit.tcl``). Only the two divider flops take
the pin's own clock, through one BUFx4 of their own. Every other core register is
clocked through a delay line of five BUFx2 and a mux cell (AO22x2) of the same kind as
the one that passes each divided clock, so the three clocks leave the unit together.
With ``test_mode`` at 1 the half and quarter muxes take the delayed ``clk_core`` in place
of the dividers. From the unit, ``flow/scripts/top_clock_tree.tcl`` builds the trunks
below. The tree builder then makes the register branches and the whole ``clk_pcs`` and
``clk_ctrl`` trees, and ``top_clock_balance.tcl`` delays each register branch with BUFx4
stages until its registers' mean arrival at SS lies within 14 ps of the lanes' mean flop
arrival, then takes stages out where that brings a branch nearer at SS and FF together.
Each SRAM clock pin hangs on a BUFx12f of its own beside the nearest register leaf of
its clock, with a BUFx12f at the pin and more every 65 um at most where its wire is
longer than 10 um.

.. list-table::
   :header-rows: 1

   * - Clock
     - Path
     - Sinks
   * - ``clk_core``
     - Delay line and mux, then a root BUFx24, two half-row BUFx24, four lane-pair
       BUFx12f and one BUFx12f at each lane's clock pin, with equal wire to every lane,
       on a track 5 um above the core's south edge. A register branch hangs beside each
       lane's pin buffer, and a north branch of three BUFx24 runs up the channel between
       lanes 3 and 4 to one BUFx24 for each group of top-strip registers no wider than
       120 um (four groups).
     - the lanes' ``clk_core`` pins, gearbox output, window, bank select, exchange
       copies, DAC register row, sequencer
   * - ``clk_half``
     - Divider, output cell (BUFx2) and mux, then the same trunk on a track 8 um up.
     - the lanes' ``clk_half`` pins, register block, skew loop, trim taps
   * - ``clk_quarter``
     - Divider, output cell and mux, then a root BUFx24 on a track 11 um up and the north
       branch alone.
     - buffer read side, SRAM read clocks, skew-error input register
   * - ``clk_pcs``
     - The tree builder's tree from the pin.
     - PCS input register, deframer, write side, SRAM write clocks
   * - ``clk_ctrl``
     - The tree builder's tree from the pin.
     - control side of the register port

Inside each lane the clocks enter at the middle of its south edge. The lane's flops sit
a mean of 136.7 ps (``clk_core``) and 158.7 ps (``clk_half``) below its pins at SS, and
92.4 and 102.2 ps at FF (release-1.0, from the lane views).

The latency from each clock pin to its port registers is given below from the latest
records. Where no record gives a figure, none is stated.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Latency
   * - ``clk_core``
     - DAC register row and ``dac_sync`` register, scan ports of chains 0 to 35
     - The 115 port registers' mean arrival after the ``clk_core`` pin is 481.6 ps at SS
       in func mode, and every one of them lies within 25.5 ps of it (limit 44.4 ps),
       ``dac_sync`` among them (release-1.0, sign-off). At the lane flops ``clk_core``
       arrives at most 539.3 ps after the pin at SS and 333.2 ps at FF, with 65.1 and
       45.5 ps of skew (release-1.0, flat timing).
   * - ``clk_quarter``
     - skew-error input register
     - The port registers' mean arrival is 506.4 ps at SS (release-1.0, sign-off).
       ``clk_quarter`` reaches its flops at most 555.6 ps after the ``clk_core`` pin at
       SS and 329.7 ps at FF, with 28.2 and 27.3 ps of skew (release-1.0, flat timing).
   * - ``clk_pcs``
     - PCS input register, scan ports of chains 36 to 38
     - The 260 port registers' mean arrival after the ``clk_pcs`` pin is 326.0 ps at SS,
       all within 33.2 ps of it (release-1.0, sign-off).
   * - ``clk_ctrl``
     - control side of the register port, scan ports of chain 39
     - The 52 port registers' mean arrival after the ``clk_ctrl`` pin is 106.6 ps at SS,
       all within 1.3 ps of it (release-1.0, sign-off).

The sign-off command's clock check also counts three ``clk_half`` port registers in
the skew loop, with a mean arrival of 496.8 ps at SS and all within 1.6 ps of it, and
18 ``clk_quarter`` port registers in all, the buffer's read pointer among them
(release-1.0, sign-off).

Port budgets
------------

The budgets below are the part of each period that your chip may use outside the
block. They count from the mean clock arrival at the port registers of the clock named
(``at_mean_arrival`` in ``constraints/peregrine_fpi.sdc``), not from the clock pin. To
time a boundary path from your own clock, add the block's latency from its clock pin to
those registers. The sign-off command's clock check holds every port register within
5% of the period of that mean at every corner (44.4 ps on ``clk_core``). Every input,
clock pins included, is assumed to be driven by a BUFx2_ASAP7_75t_R, and every output
drives 5 fF (``signoff/peregrine_fpi.limits.toml``, ``[[timing.port]]``). The least
delay is 0 ps on every port, so an input must not change before the mean arrival, and
no output changes before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - func: clock, outside (ps)
     - func: left inside (ps)
     - shift: clock, outside (ps)
   * - ``dac_data``, ``dac_sync``
     - out
     - ``clk_core``, 355
     - 508
     - ``clk_core``, 2,000
   * - ``dac_skew_err``
     - in
     - ``clk_quarter``, 1,775
     - 1,696
     - ``clk_core``, 2,000
   * - ``pcs_data``, ``pcs_valid``, ``pcs_sof``
     - in
     - ``clk_pcs``, 1,150
     - 1,330
     - ``clk_pcs``, 2,000
   * - ``ctrl_req``, ``ctrl_we``, ``ctrl_addr``, ``ctrl_wdata``
     - in
     - ``clk_ctrl``, 2,000
     - 1,900
     - ``clk_ctrl``, 2,000
   * - ``ctrl_ack``, ``ctrl_rdata``
     - out
     - ``clk_ctrl``, 2,000
     - 1,900
     - ``clk_ctrl``, 2,000
   * - ``scan_in[35:0]``, ``scan_out[35:0]``, ``test_mode``, ``scan_en``
     - in, out
     - ``clk_core``, 355.1
     - .
     - ``clk_core``, 2,000
   * - ``scan_in[38:36]``, ``scan_out[38:36]``
     - in, out
     - ``clk_pcs``, 1,024
     - .
     - ``clk_pcs``, 2,000
   * - ``scan_in[39]``, ``scan_out[39]``
     - in, out
     - ``clk_ctrl``, 1,600
     - .
     - ``clk_ctrl``, 2,000
   * - ``rst_core_n``
     - in
     - ``clk_core``, 355.1, within 1,775.6
     - .
     - ``clk_core``, 2,000, within 10,000
   * - ``rst_pcs_n``
     - in
     - ``clk_pcs``, 1,024, within 2,560
     - .
     - ``clk_pcs``, 2,000, within 5,000
   * - ``rst_ctrl_n``
     - in
     - ``clk_ctrl``, 1,600, within 4,000
     - .
     - ``clk_ctrl``, 2,000, within 5,000

The figures left inside are the plan's, the period less the outside budget and the
setup uncertainty. The scan, test and reset ports get 40% of their clock's period, as
every port does in shift, where every clock runs at 5 ns. A reset pin's path is also
bounded by the figure after "within", counted without clock latency, and has no hold or
removal check, because every reset is released through a synchronizer. ``test_mode``
is held by case analysis in both modes, and sign-off holds ``scan_en`` at 0 in func
mode.

The block captures ``dac_skew_err`` at each rising edge of ``clk_quarter``, the start of
the core cycle in which ``dac_sync`` is launched as 1. The DAC must hold each word for a
quarter period. A new word may appear from the capturing edge up to 1,775 ps after it,
and must then stay stable until the next quarter edge. A DAC that launches each word on
the core edge at which it captures ``dac_sync`` = 1 falls in that window, because that
edge comes 888 ps after the quarter edge.

The register port's inputs are held stable by its four-phase handshake from before
``ctrl_req`` rises until ``ctrl_ack`` rises, and ``ctrl_rdata`` is valid while
``ctrl_ack`` is high. The interface specification gives the handshake's cycle counts
(``doc/interface.rst``, Register port).

Resets
------

``rst_core_n``, ``rst_pcs_n`` and ``rst_ctrl_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer of its own clock, so you
can drive them from any reset source. Each must stay low for at least 40 ns, which
covers the longest chain that a reset must clear (23.1 ns, for ``rst_ctrl_n``). They may
be asserted in any order and at any time, alone or together.

``clk_core``, ``clk_pcs`` and ``clk_ctrl`` must all run while any reset pin is low,
because each side of the block learns of another side's reset through its own clock.
``rst_core_n`` is synchronized into ``clk_pcs`` and ``clk_ctrl``, and ``rst_pcs_n`` into
``clk_quarter``. While ``rst_core_n`` is low the dividers are stopped, so ``clk_half``
and ``clk_quarter`` do not run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - After the pin rises
   * - ``rst_core_n``
     - the dividers and the core, half and quarter logic: lanes, buffer read side,
       gearbox, register block (every register to its reset value), skew loop and bank
       select. The write side sees the reset at the first or second ``clk_pcs`` edge
       after the pin falls and drops PCS words from then until the reset ends.
     - The core logic leaves reset within 3 core cycles (2.7 ns) and the half and
       quarter logic 16 core cycles later (14.2 ns). The read side trusts the write
       pointer from the third ``clk_quarter`` edge after that, and the write side takes
       a frame start from the sixth or seventh ``clk_pcs`` edge after the pin rises. A
       request that waits across the reset is acknowledged by the ninth ``clk_ctrl``
       edge after the half logic leaves reset, at most 52.9 ns after the pin rises.
   * - ``rst_pcs_n``
     - the PCS input register, the deframer, the write side with its pointers and the
       PCS-domain counters (``CRC_ERRORS``, ``FRAME_ERRORS``, ``OVERFLOWS``,
       ``DROPPED_WORDS``, ``FRAMES``). The buffer is then empty. The read side sees the
       reset at the first or second ``clk_quarter`` edge after the pin falls, and then
       sends zeros and counts an underrun if it was reading.
     - The write side takes a frame start from the fifth or sixth ``clk_pcs`` edge after
       the pin rises, and the read side trusts the write pointer from the sixth or seventh
       ``clk_quarter`` edge.
   * - ``rst_ctrl_n``
     - the control side of the register port. A transfer in progress may already have
       been carried out, a request still high after the reset is carried out again, and
       the register block keeps its contents.
     - The control side leaves reset when its synchronizer releases.

In speed grade 1228 the core-clock figures above are 2.4 and 13.0 ns, and a request
that waits across a core reset is acknowledged at most 51.5 ns after the pin rises.

No port accepts a transfer while the logic behind it is in reset. PCS words are
dropped, and after a PCS or core reset the block stores data again from the next
``pcs_sof`` word. ``ctrl_ack`` does not rise, and a request raised meanwhile is carried
out once after the reset. The read side sends zeros until the fill reaches ``FILL_TARGET``
(192 words after reset, 0.68 us of signal). The coefficient banks have no reset value,
so you must load a bank through the register port before you select it.

With ``test_mode`` at 1 the synchronizers are bypassed, and each reset pin acts directly
on the logic behind it.

Scan
----

The block has 40 chains, stitched after global placement by
``flow/scripts/scan_stitch.tcl`` along serpentine bands from north to south. No chain
mixes the core family, ``clk_pcs`` and ``clk_ctrl``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock
     - Flops (run)
   * - chain c of lane k
     - ``scan_in[4k+c]``, ``scan_out[4k+c]``, above lane k
     - ``clk_core``
     - 420, 420, 420 and 418 in each lane (lane-cts-1)
   * - top, core family
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk_core``
     - 219, 219, 219, 217 (top-cts-1)
   * - top, PCS side
     - ``scan_in[38:36]``, ``scan_out[38:36]``
     - ``clk_pcs``
     - 190, 190, 188 (top-cts-1)
   * - top, control side
     - ``scan_in[39]``, ``scan_out[39]``
     - ``clk_ctrl``
     - 54 (top-cts-1)

The lane figures sum to the 1,678 registers that lane-route-5 also has. The top's
figures predate top-route-2, which took the two divider flops out of the core family's
chains, and no later record gives the lengths.

For test, hold ``test_mode`` at 1 for the whole session. The clock muxes then bypass the
dividers, so every flop of the core family runs on ``clk_core``, and the reset
synchronizers pass the pins straight to their logic. Run ``clk_core``, ``clk_pcs`` and
``clk_ctrl`` at up to 200 MHz, the shift mode of ``signoff/*.limits.toml``. ``scan_en`` =
1 shifts and ``scan_en`` = 0 captures. The shift mode of the constraints leaves
``scan_en`` free, so both shift and capture paths are timed at 200 MHz. The lanes' bank
clock gates take their test enable from ``scan_en``, so they are open while the chains
shift. Hold the reset pins steady while the chains shift. Paths between ``clk_core``,
``clk_pcs`` and ``clk_ctrl`` are timed in shift mode only as crossings, bounded to 5 ns
without clock latency and with no hold check, so a capture that pulses two of these
clocks together is not covered by the block's timing.

Where a chain passes from a ``clk_half`` or ``clk_quarter`` flop to a ``clk_core`` flop,
or back, the stitch puts a lockup latch (DLLx1_ASAP7_75t_R, named ``scan_lockup_*``)
clocked by the launching flop's clock. Each lane has one, in chain 1 (lane-cts-1), and
the top's core-family chains had two (top-cts-1). Each scan flop feeds the next link
from its QN output, so a chain may invert its data. Take each chain's parity from the
delivered netlist, as ``scripts/scan_shift.py`` does.

``SCAN_EXCLUDE`` keeps the flops named ``*stage1_q*`` and ``*stage2_q*`` out of the chains
at both levels, and at the top also the two divider flops (``u_clock_reset.half_q``,
``u_clock_reset.quarter_q``). The clock muxes bypass the divider flops in test mode, and
their clock, the pin's own, runs about 500 ps ahead of every other flop. The patterns
match both stages of every reset synchronizer, which are asynchronously reset
DFFASRHQNx1 because the kit has no scan flop with an asynchronous reset, and the first
stage of every data synchronizer. Synthesis names the second stage of a data
synchronizer after the synchronizer's output, so that stage is a scan flop (for example
``u_latency_buffer.u_sync_published.q`` in top-route-2). Shifting sets neither the
unscanned flops nor the twelve SRAMs, so your patterns must treat them as unknown.

In the application, tie ``test_mode``, ``scan_en`` and ``scan_in`` to 0. Each
``scan_out`` is driven by the last link of its chain through buffers, so in functional
mode it follows that flop. Leave the scan outputs unconnected, or ignore them, outside
test.

Power grid
----------

The block has one supply pair, VDD and VSS, in one voltage domain. You connect it at
the top's M7 straps, which run north to south over the whole core, lanes and SRAMs
included. Land your upper mesh on them from M8.

.. list-table::
   :header-rows: 1

   * - Connection
     - Layer
     - Geometry
     - Script
   * - Block supply pins
     - M7, vertical
     - VSS and VDD straps 0.544 um wide and 0.096 um apart, one pair every 5.4 um,
       from y = 1.07 to 177.67 um. In top-route-2 the westmost pair has VSS at x = 2.81
       to 3.35 um and VDD at 3.45 to 3.99 um, and every pair has VSS to the west.
     - ``top_pdn.tcl``
   * - Top grid below them
     - M5 and M6 straps at 5.4 um, M1 and M2 rails
     - V6 arrays at 78 nm cut pitch from M7 to M6
     - ``top_pdn.tcl``
   * - Each lane's supply pins
     - M6, horizontal
     - straps 0.288 um wide at 5.4 um across the lane's width, on which the top's M7
       straps land, with the lane's M5 straps every 2.7 um below them
     - ``lane_pdn.tcl``
   * - Each SRAM's supply pins
     - M4
     - met by M5 straps at 2.0 um over the SRAM, joined through horizontal M6 straps at
       5.4 um to M7
     - ``top_pdn.tcl``

Static IR drop is limited to 3% per rail at SS (0.63 V). The drops of the two levels
add, so the limit is shared.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Measured (run)
   * - ``fpi_lane``
     - 2.0%
     - 12.6 mV
     - 0.20% at 6.95 mW (release-1.0, sign-off)
   * - ``peregrine_fpi``
     - 1.0%
     - 6.3 mV
     - 0.64% at 120.8 mW (release-1.0, sign-off)
   * - Total
     - 3.0%
     - 18.9 mV
     -

Each level's drop is counted from its own supply pins (the M7 straps at the top and the
M6 straps in each lane), at the power of the sustained workload. Your chip's drop down
to the M7 straps is not part of these figures.

The specification counts 3 mW for each SRAM (``macro_mw`` in
``signoff/peregrine_fpi.limits.toml``), 36 mW for the row, about 57 mA at 0.63 V. The
sign-off command adds those 3 mW to the 1.94 mW that the SRAM's typical-only Liberty
model states, so each SRAM counts with 4.94 mW, and each lane counts with the power of
its own sign-off run (6.88 mW in top-route-2). In top-route-2 the macros drew 114.3 mW:
55.0 mW for the eight lanes and 59.3 mW for the twelve SRAMs. The top's figure rose from
64.6 mW at top-route-1 to 119.8 mW at top-route-2 because top-route-1 counted each lane
at 0 mW, its timing view carrying no power; the SRAMs' share did not change. Record
top-power-1 gives the split. Counted at the specification's 3 mW for each SRAM, the top
would draw about 96.5 mW, so the top's power and IR drop are estimates on the high side.

Keep-outs
---------

The block uses every layer from M1 to M7 over its whole outline. Each lane's abstract
obstructs M1 to M6 over the lane, because its LEF is written with the occupied layers
bloated. The top routes signals on M2 to M7 (``MIN_ROUTING_LAYER``,
``MAX_ROUTING_LAYER``), and its grid uses M1, M2 and M5 to M7. Route chip signals over
the block only on M8 and M9, and let your vias down to M7 land only on the supply
straps, since M7 also carries the top's signal wires and pins. Place no cells or fill of
your own inside the outline. The pins lie on the die edge, so your wires reach them from
outside the outline on the pin's own layer.

Estimates
---------

The SRAM (``fakeregfile_128x64``) has a typical Liberty view only (0.7 V, 25 C), so the
constraints give its instances 10% derates in place of 5%. These figures rest on that
view and are therefore estimates:

* setup and hold slack on the paths into and out of the SRAMs, among them the one-cycle
  path from the read data to the gearbox, at every corner
* ``clk_quarter`` insertion and skew with the SRAM read clocks (606.8 and 79.5 ps at SS,
  release-1.0), and the crossing pairs that end at an SRAM read clock (``clk_core``
  against ``clk_quarter`` −83.5 ps, ``clk_half`` against ``clk_quarter`` −73.9 ps at SS,
  release-1.0)
* the top's power (120.8 mW) and its static IR drop (0.64%), in release-1.0

No port budget passes through an SRAM, because every port is registered. The SRAM is
the kit's abstract macro and has no layout of its own, so the top's GDS holds an empty
cell for each of the twelve (``GDS_ALLOW_EMPTY``).

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/``;
``doc/handoff.rst`` lists them and the check of them against the layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``fpi_lane``
     - GDS, gate netlist and SPEF of the final layout, the abstract ``fpi_lane.lef`` that
       the top was built on, a timing model for modes ``func`` and ``shift`` at SS, TT and
       FF, and the SDC of each mode and corner as sign-off reads it
   * - ``peregrine_fpi``
     - GDS with the eight lanes merged, gate netlist and SPEF of the final layout, the
       abstract ``peregrine_fpi.lef``, a timing model for each mode and corner, and the
       SDC of each mode and corner

Each timing model is written in a session with its corner alone, from constraints
without a driving cell. The top's ``func`` models carry the setup and hold arcs of the
inputs timed on the divided clocks (``dac_skew_err`` and 19 scan inputs) against
``clk_core``, measured by the model step, since the model writer gives arcs only against
clocks defined on ports, and the clock-to-output arcs of the 10 ``scan_out`` outputs
whose ``func``-mode chains end on a divided clock, built by the model writer's own rule
(``doc/handoff.rst``, Known limits; run handoff-5). Each such arc is against every
``clk_core`` edge, although its register takes every second or fourth.

``make handoff`` writes the views of release 1.4. Its top is laid out anew from the
synthesis of release 1.4's sources with release 1.1's flow settings (runs top-eco2-1 and
top-eco2-2), so its placement, clock tree and routing are new, and its GDS, LEF, netlist,
SPEF, timing models and SDC replace release 1.3's. Its ports, pin shapes and layers, pin
order, outline and core area are release 1.1's, and its abstract equals, byte for byte,
the one written the same way from release 1.1's routed top (run frame-eco2-1). In every
release the lane's views are release 1.1's.

The views of releases 1.2 and 1.3 came from the layout of ECO 1 and its respin (run
eco1-2), which kept release 1.1's ports, pins, pin order, outline, placement of every
release-1.1 cell and clock tree, so their LEF and GDS frame were release 1.1's. That
ECO's new cells read the register port's access registers, the skew loop's own registers
and ``rst_half_sync_n``. In release 1.2 the load on ``rst_half_sync_n`` cost every path
from that register about 63 ps, and the top's setup slack at SS fell from +35.0 to +24.8
ps. Release 1.3 hangs that load on a buffer beside the register, and its top keeps +35.0
ps of setup and +10.8 ps of hold, as at release 1.1. In release 1.3's flat timing of the
hierarchy the worst setup path is inside a lane (+35.6 ps, release 1.1 +37.0 ps), and
the paths into the lanes' ``clk_half`` ports keep +60.8 ps at SS, where release 1.1 kept
+66.1 ps (run eco1-2).

Release 1.4's top holds cells that the flow's ``DONT_USE_CELLS`` keeps from the resizer:
fill (``FILLERxp5``); the scan flops, which the scan stage swaps in as ``SDFHx1`` because
synthesis must not map to them (1,499); one HB1xp67 (``load_slew8230``) from the base
flow's slew repair, in a step that does not read the list (``doc/plan.rst``, Release
1.3); and one ``SDFHx4_ASAP7_75t_SL``, the DAC register row's flop
``u_dac_row.dac_data[111]``, which came out of the tree stage (``4_1_cts``) in place of
its ``SDFHx1``, although that stage sets the list before its repairs. The lane's layout,
the same in every release, likewise holds four ``SDFHx1_ASAP7_75t_SL`` and one
``SDFHx2_ASAP7_75t_SL`` among its scan flops. The timing repair thus resizes a scan flop
or moves it to another threshold now and then despite the list; which move does so was
not traced. Each such cell meets every limit of its level's sign-off (runs
signoff-eco2-2 and signoff-eco2-1), and the scan shift runs pass on both netlists.
Release 1.3's top held, besides fill and scan flops, release 1.1's two HB1xp67
(``load_slew8307``, ``load_slew8309``), and its ECO 1 stage added none. If you repair the
block's netlist yourself, keep the list.

If you write the lane's views for the top's flow again (``make lane-views``, which runs
``flow/scripts/write_views.tcl``), keep the latency query ahead of
``write_timing_model``. The script reads the constraints before the SPEF, and their
``at_mean_arrival`` times the lane once without parasitics. ``mean_clock_arrival``, the
query, then makes the first delay calculation after ``read_spef``. Without it, the model
writer makes that calculation itself, and every clock-to-output arc comes out 7.5 to
19.6 ps too fast at SS. ``br_out[15]`` then reads 225.8 ps, where the view with the
query reads 237.7 ps and the layout gives 237.5 ps, at 1.44 fF (run lane-views-1). A
session that reads the SPEF before the constraints, as the hand-off models are written,
gives the right view without the query. Two writes of one layout can list ``scan_en``'s
four timing groups in another order, with equal values.

To time the block flat in your chip instead, read its netlist and SPEF with the lanes'
netlist and SPEF (or their models) and the kit's SRAM view.
``constraints/peregrine_fpi.sdc`` reads its mode from the environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``), sources the sign-off command's
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, loads every output with 5 fF, and sets
the BUFx2 driver on every input unless ``WRITE_VIEWS`` is 1.

Measured clock figures
----------------------

The tables in this section come from the flat timing of the routed hierarchy in run
release-1.0 (the clean build of release 1.0, commit 0e4bce1, sign-off's extraction),
made by ``scripts/clock_figures.py --run``. Insertion delay is the latest arrival at a
clock pin after the clock's edge at the ``clk_core`` pin, and skew the spread of
arrivals, both at the slow (late) edge. The top's ECO stage adds hold buffers on data
paths only.

.. list-table:: Insertion delay and skew
   :header-rows: 1

   * - Mode, corner
     - Clock and pins
     - Pins
     - Insertion (limit)
     - Skew (limit 100 ps)
   * - func, SS
     - clk_core at lane flops
     - 9,672
     - 539.3 ps (595)
     - 65.1 ps
   * - func, SS
     - clk_half at lane flops
     - 3,752
     - 571.1 ps (714)
     - 60.6 ps
   * - func, SS
     - clk_quarter at top flops
     - 101
     - 555.6 ps (714)
     - 28.2 ps
   * - func, SS
     - clk_quarter at top flops and SRAM read clocks
     - 113
     - 606.8 ps (714)
     - 79.5 ps
   * - func, FF
     - clk_core at lane flops
     - 9,672
     - 333.2 ps (595)
     - 45.5 ps
   * - func, FF
     - clk_half at lane flops
     - 3,752
     - 353.2 ps (714)
     - 54.2 ps
   * - func, FF
     - clk_quarter at top flops
     - 101
     - 329.7 ps (714)
     - 27.3 ps
   * - func, FF
     - clk_quarter at top flops and SRAM read clocks
     - 113
     - 377.6 ps (714)
     - 75.2 ps
   * - shift, SS
     - clk_core at lane flops
     - 13,424
     - 561.4 ps (595)
     - 88.6 ps
   * - shift, FF
     - clk_core at lane flops
     - 13,424
     - 345.5 ps (595)
     - 58.7 ps

.. list-table:: Skew between ``clk_core`` and each divided clock at the crossing register pairs, SRAM clock pins included (launch minus capture, limit 100 ps)
   :header-rows: 1

   * - Mode, corner
     - Pair
     - Register pairs
     - Worst
   * - func, SS
     - clk_core/clk_half
     - 208,291
     - 58.9 ps
   * - func, SS
     - clk_core/clk_quarter
     - 893
     - -83.5 ps
   * - func, SS
     - clk_half/clk_quarter
     - 641
     - -73.9 ps
   * - func, FF
     - clk_core/clk_half
     - 208,291
     - 41.2 ps
   * - func, FF
     - clk_core/clk_quarter
     - 893
     - -64.9 ps
   * - func, FF
     - clk_half/clk_quarter
     - 641
     - -60.1 ps

In shift mode the dividers are bypassed, so no divided clock runs and there is no
crossing pair. Every figure is within its limit. The worst crossings with
``clk_quarter`` end at the read clock of ``u_sram_g2_c2``, which comes early at both
corners.

Speed grade 1228
----------------

Speed grade 1228 is the same block for a part that drives its DAC at 9.8304 GS/s, with
``clk_core`` at 1.2288 GHz. Its RTL is release 1.4's, and its modules, ports, pins, pin
order, outline, floorplan and clock structure are the release's, so the sections above
apply to it except for their periods and measured figures, which this section gives for
the grade where a run has measured them. Both levels are laid out again at the grade's
periods (``doc/plan.rst``, Speed grade 1228). Both levels pass sign-off and flat timing
(run signoff-1228-3), and no release run of the grade has been made.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func (ps)
     - Setup uncertainty (ps)
     - Source
   * - ``clk_core``
     - 813.802 (1.2288 GHz)
     - 25
     - the DAC's PLL
   * - ``clk_half``
     - 1,627.604 (614.4 MHz)
     - 40
     - divided by 2 inside the block
   * - ``clk_quarter``
     - 3,255.208 (307.2 MHz)
     - 80
     - divided by 4 inside the block
   * - ``clk_pcs``
     - 2,560 (390.625 MHz)
     - 80
     - the optical PCS, as in release 1.x
   * - ``clk_ctrl``
     - 4,000 (250 MHz)
     - 100
     - the system clock, as in release 1.x

Hold uncertainty stays 8 ps, and scan shift runs every clock pin at 5,000 ps as in
release 1.x. The constraints are the release's files. They take the core period from the
environment variable ``CORE_PERIOD_PS``, which you must set to 813.802 whenever you read
them for this grade, and they use 887.784 ps when it is unset.

At SS in func mode the port registers' mean clock arrival after their clock pin is
487.1 ps for ``clk_core``, 516.4 ps for ``clk_half``, 488.7 ps for ``clk_quarter``,
310.0 ps for ``clk_pcs`` and 105.8 ps for ``clk_ctrl``. The core port registers lie
within 34.4 ps of their mean (limit 40.7 ps, 5% of the period) and the PCS ones within
29.5 ps (run signoff-1228-3).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The block keeps 8 samples per core cycle and takes 17 core cycles (13.8 ns) from the
quarter edge at which the SRAM reads a buffer word to the core edge at which the DAC
register row launches the first output computed from it, against the bound of 22
(``FIGURE max_read_to_dac_cycles``, run signoff-1228-3). The buffer's 512 words hold
1.67 us of signal, and the reset fill target of 192 words gives 0.625 us.

The lanes consume 58.98 Gb/s of the PCS bus, so the PCS may leave fewer idle cycles than
in release 1.x. The interface specification gives the idle limits of each grade
(``doc/interface.rst``, Idle PCS cycles).

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets outside the block are release 1.x's in picoseconds, from the same mean clock
arrival, so the part left inside shrinks with the period on the ports of the core
family. The ports below change, and every other port keeps the budget of the table
under "Port budgets".

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - func: clock, outside (ps)
     - func: left inside (ps)
   * - ``dac_data``, ``dac_sync``
     - out
     - ``clk_core``, 355
     - 434
   * - ``dac_skew_err``
     - in
     - ``clk_quarter``, 1,775
     - 1,400
   * - ``scan_in[35:0]``, ``scan_out[35:0]``, ``test_mode``, ``scan_en``
     - in, out
     - ``clk_core``, 325.5
     - .
   * - ``rst_core_n``
     - in
     - ``clk_core``, 325.5, within 1,627.6
     - .

A DAC that launches each skew-error word on the core edge at which it captures
``dac_sync`` = 1 still falls inside the 1,775 ps window, since that edge now comes 814 ps
after the quarter edge.

Each lane keeps the release's shares in picoseconds: 133 ps from its pin to its port
register on every core port and on ``rst_half_n``, and 443.892 ps on the half ports
(``coef_*``, ``trim_coef``). Its port budgets are the rest of the period, as
``constraints/fpi_lane.sdc`` and ``signoff/fpi_lane_1228.toml`` give them:

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Clock
     - Budget outside the lane, func (ps)
   * - ``smp_win``, ``bank_sel``, ``nbr_in``, ``rst_core_n``, ``rst_half_n`` (in);
       ``br_out``, ``dac_out`` (out)
     - ``clk_core``
     - 680.802
   * - ``coef_we``, ``coef_bank``, ``coef_tap``, ``coef_data``, ``trim_coef`` (in)
     - ``clk_half``
     - 1,183.712

Every functional lane input counts on 40 ps from the launching edge for hold, and in
shift mode every lane port has 2,000 ps. The same-cycle exchange from lane 0 to lane 6
leaves the top 523 ps for its route, skew and OCV. In flat timing of the grade's routed
hierarchy the worst exchange pair, lane 1 to lane 7, keeps +274.5 ps of setup at SS (run
signoff-1228-3).

Clock figures of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the flat timing of the grade's routed hierarchy (run signoff-1228-3, sign-off's
extraction):

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - SS
     - FF
   * - ``clk_core`` insertion at lane flops (595 ps)
     - 534.9 ps, skew 62.8 ps
     - 329.6 ps, skew 42.8 ps
   * - ``clk_half`` insertion at lane flops (714 ps)
     - 575.6 ps, skew 48.9 ps
     - 357.3 ps, skew 44.2 ps
   * - ``clk_quarter`` at top flops (714 ps)
     - 537.4 ps, skew 26.7 ps
     - 315.4 ps, skew 25.6 ps
   * - ``clk_quarter`` with the SRAM read clocks (714 ps)
     - 574.0 ps, skew 63.3 ps
     - 349.0 ps, skew 59.3 ps
   * - Core/half crossing pairs (100 ps)
     - 69.7 ps
     - 51.0 ps
   * - Core/quarter crossing pairs (100 ps)
     - −40.8 ps
     - −45.9 ps
   * - Half/quarter crossing pairs (100 ps)
     - 48.4 ps
     - 44.0 ps
   * - ``clk_core`` at lane flops in shift mode (595 ps)
     - 565.3 ps, skew 94.7 ps
     - 349.4 ps, skew 63.5 ps

Every figure is within its limit. Figures with the SRAM read clocks are estimates, as
under "Estimates".

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-1228`` writes the grade's views of both levels into
``build/handoff-1228/``, with the same files and names as ``make handoff`` and the same
check against the layout (``doc/handoff.rst``, Speed grade 1228). Every timing model and
constraint view is written at the grade's periods, so the set replaces the release's
views and is not to be mixed with them.
