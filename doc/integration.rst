Peregrine-FPI integration notes
===============================

Peregrine-FPI is delivered as one hard block, ``peregrine_fpi``, with a planned core
outline of about 520 x 173 um (long side south, final size in ``runs/``) that contains
eight ``fpi_lane`` partitions and twelve SRAM macros. It uses metal up to M7, and its
supply pins are its M7 straps. Every signal port is registered at its pin, apart from
the clocks, resets, ``test_mode`` and ``scan_en``, so the boundary arcs of the
functional ports are a port flop's setup, hold or clock-to-output. The function of
each port is given in the interface specification (``doc/interface.rst``), and the
floorplan and clocking in the plan (``doc/plan.rst``).

Pins
----

=====================  ==========================================  ==========================  ===========  ==============
Group                  Pins                                        Edge                        Clock        Outside budget
=====================  ==========================================  ==========================  ===========  ==============
DAC data               ``dac_data[111:0]`` out                     south, under the lane row   clk_core     355 ps
DAC phase              ``dac_sync`` out                            south, middle               clk_core     355 ps
Skew error             ``dac_skew_err[15:0]`` in                   south, middle               clk_quarter  1,775 ps
Core clock, reset      ``clk_core``, ``rst_core_n``                south, middle
PCS data               ``pcs_data[255:0]``, ``pcs_valid``,         south, east end             clk_pcs      1,150 ps
                       ``pcs_sof`` in
PCS clock, reset       ``clk_pcs``, ``rst_pcs_n``                  south, east end
Register port          ``ctrl_req``, ``ctrl_we``, ``ctrl_addr``,   north                       clk_ctrl     2.0 ns each way
                       ``ctrl_wdata`` in, ``ctrl_ack``,
                       ``ctrl_rdata`` out
Control clock, reset   ``clk_ctrl``, ``rst_ctrl_n``                north
Test                   ``test_mode``, ``scan_en``,                 north, west part            shift        2.0 ns each way
                       ``scan_in[39:0]``, ``scan_out[39:0]``
=====================  ==========================================  ==========================  ===========  ==============

``dac_data`` follows the DAC's input flops. It is bit-interleaved with lanes 0 to 7
west to east within each bit, so ``dac_data[8*b+k]`` (bit b of lane k) rises in index
from west to east, about 4.1 um apart. Indices 0 to 55 lie west of the middle and 56
to 111 east of it, and the middle holds ``clk_core``, ``rst_core_n``, ``dac_sync`` and
``dac_skew_err``. The PCS pins take the last 40 um of the south edge, at the east end.

The outside budget is the part of the cycle that the chip may spend outside the block,
counted from the mean clock arrival at the block's port registers. When you time a
boundary path from your own clock, add the block's measured insertion delay to its
port registers, which is delivered with the views. The block assumes that each input
is driven by a BUFx2_ASAP7_75t_R and that each output drives 5 fF. In shift mode every
port has 40% of its 5 ns period (2.0 ns) outside.

Clocks
------

=============  =============  ==========================  =============================
Pin            Frequency      Setup uncertainty allowed   Source
=============  =============  ==========================  =============================
``clk_core``   1.1264 GHz     25 ps                       the DAC's PLL
``clk_pcs``    390.625 MHz    80 ps                       the optical PCS
``clk_ctrl``   250 MHz        100 ps                      the system clock
=============  =============  ==========================  =============================

Hold uncertainty is 8 ps on every clock. The block makes ``clk_half`` (563.2 MHz) and
``clk_quarter`` (281.6 MHz) itself by dividing ``clk_core``, and gives the DAC the
quarter clock's phase on ``dac_sync``. ``clk_pcs`` and ``clk_ctrl`` may have any phase
against ``clk_core`` and each other, because every crossing inside is synchronized.

All three clocks must run whenever any reset pin is low, because each side of the
block learns of the other sides' resets through their clocks. ``test_mode`` is a
static input. Tie it to 0 in the application and hold it at 1 for the whole of a test
session.

Resets
------

``rst_core_n``, ``rst_pcs_n`` and ``rst_ctrl_n`` are asynchronous and active low. Each
is synchronized inside the block, so you can drive them from any reset source without
synchronizing them to their clocks. Each must stay low for at least 40 ns. They may be
asserted in any order and at any time, alone or together. What each one clears is
listed in the interface specification.

While the logic behind a port is in reset, that port accepts nothing. PCS words are
dropped, and after a PCS or core reset the block stores data again from the next
``pcs_sof`` word. ``ctrl_ack`` stays 0, and a request that you raise meanwhile is
carried out once after the reset. The register port acknowledges again about 29 ns
after ``rst_core_n`` rises (three core cycles for the synchronizer, 16 for the
sequencer and three ``clk_ctrl`` cycles for the ready flag). What the DAC output
carries after a reset is given in the interface specification.

When ``test_mode`` is 1, the reset synchronizers are bypassed and the reset pins act
directly on the logic behind them.

Register port
-------------

The register port is a four-phase handshake on ``clk_ctrl``, and all its pins are
timed to that clock with 2.0 ns outside the block in each direction.

#. Raise ``ctrl_req`` with ``ctrl_we``, ``ctrl_addr`` and ``ctrl_wdata`` valid.
#. Hold all four until ``ctrl_ack`` is 1. For a read, ``ctrl_rdata`` is valid while
   ``ctrl_ack`` is 1.
#. Lower ``ctrl_req``. The block then lowers ``ctrl_ack``.
#. Raise the next request once ``ctrl_ack`` is 0.

A transfer takes about 8 ``clk_ctrl`` cycles (6 from ``ctrl_req`` rising to
``ctrl_ack`` rising, 2 more for the return to idle), because the request crosses into the
block's ``clk_half`` register block and the acknowledge crosses back.

DAC interface
-------------

The block launches ``dac_data`` and ``dac_sync`` from flops next to the pins on the
rising edge of ``clk_core``, and the DAC captures them on its next core edge with the
355 ps outside budget. Each core cycle carries eight samples, u[8m] on lane 0 to
u[8m+7] on lane 7. Even lanes drive DAC phase A and odd lanes phase B.

``dac_sync`` is 1 in every fourth cycle, the one launched at the start of core cycle 0
of a quarter period. The DAC uses it to find the phase of ``clk_quarter``, which times
the skew-error word.

``dac_skew_err`` is the DAC's signed 16-bit phase-B skew error. The block captures it
at each rising edge of ``clk_quarter`` (the start of core cycle 0), and integrates
each captured word once while ``SKEW_CTRL.enable`` is 1. The DAC must hold each word
for a quarter period. A new word may appear any time from the capturing edge up to
1,775 ps after it, which is the first two core cycles of the quarter period, and must
then stay stable until the next quarter edge. A DAC that launches a new word on the
core edge at which it captures ``dac_sync`` = 1 falls in that window, because that
edge starts core cycle 1, 888 ps after the quarter edge, and leaves 887 ps for its
clock-to-output and the flight to the block. ``SKEW_ERR`` reads back the last captured
word.

Scan
----

For test, set ``test_mode`` to 1 and run ``clk_core``, ``clk_pcs`` and ``clk_ctrl`` at
up to 200 MHz. The dividers are bypassed, so the logic on the divided clocks runs on
``clk_core``. ``scan_en`` = 1 shifts the chains and ``scan_en`` = 0 captures. Both are
timed at 200 MHz with 2.0 ns outside the block on every test pin.

=============  ============================  ============
Chains         Contents                      Shift clock
=============  ============================  ============
[4k+c]         chain c of lane k             clk_core
[35:32]        top, core family              clk_core
[38:36]        top, PCS logic                clk_pcs
[39]           top, control side             clk_ctrl
=============  ============================  ============

No chain mixes two clock pins, so the three test clocks need not be aligned with each
other while shifting. Chain lengths are listed in ``runs/``. In functional mode hold
``test_mode`` and ``scan_en`` at 0, and ``scan_out`` then stays 0.

Supply
------

The block has one supply pair, VDD and VSS. Its supply pins are the M7 straps that run
over the whole outline, and your upper mesh should land on them from the layers above
M7. The block uses M1 to M7 over its outline, so route chip signals over it only above
M7.

The block's static IR-drop budget is 3% per rail at the slow corner (0.63 V), shared
as 2.0% inside each lane and 1.0% at the top, counted from the M7 straps with 3 mW for
each SRAM. The chip's own drop down to the straps is not part of this budget, and must
be planned on top of it.

Hand-off views
--------------

The Makefile's hand-off target builds the views below from the final layout.

================================  ==================================================================
View                              Use
================================  ==================================================================
GDS of ``peregrine_fpi``          the whole block, lanes and SRAMs merged
Liberty of ``peregrine_fpi``      chip timing with the block as one cell, at SS, TT and FF
Netlists of both levels           flat timing and equivalence at the chip
SPEF of both levels               flat timing at the chip
LEF and Liberty of ``fpi_lane``   flat timing across the block's hierarchy, Liberty at SS, TT and FF
SDC of both levels                the block's own constraints for ``func`` and ``shift``
Insertion delays, crossing skews  clock balancing at the boundary, per clock, corner and mode
================================  ==================================================================

The Liberty views are written from an SDC without a driving cell on the clock ports,
so you must apply your own clock drivers. The SRAM views (``fakeregfile_128x64``) are
the kit's own and are not part of the hand-off. The SRAM has only a typical Liberty
view, so timing figures on paths through it are estimates, but no boundary arc passes
through an SRAM.
