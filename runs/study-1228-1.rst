study-1228-1: timing study of speed grade 1228 at placement
==========================================================

Both levels of speed grade 1228 (core 813.802 ps, half 1,627.604 ps, quarter 3,255.208
ps) were synthesized and placed at commit dc652ac, with scan flops, clock gates, 5% OCV
and the specification's uncertainty in, at 8 threads for the lane and 6 for the top:

- lane: ``make lane-1228-final`` (its placement, ``3_place.odb``, is the study's);
- lane views from that placement: ``make lane-1228-views
  G1228_LANE_VIEWS=build/study-1228/lane_views_place G1228_VIEW_STAGE=3_place``;
- top: ``GRADE_LANE_VIEWS=build/study-1228/lane_views_place make G1228_TOP_VARIANT=study
  G1228_LANE_VIEWS=build/study-1228/lane_views_place top-1228-place``, the patched
  sources of ``make eco1-source`` (release 1.3's function), in the flow variant ``study``
  beside the layout of record;
- classes: ``make classes-lane-1228 CLASS_STAGE=3_place`` and ``make classes-top-1228``
  with the same variant and views (``scripts/timing_classes.tcl``), func mode at SS with
  ideal clocks and placement parasitics.

The top's clock tree was then built on the same placement (``top-1228-cts`` in the
variant ``study``, with views written from the lane's ``4_cts.odb`` and given the
placement views' dates, so that the flow did not start the top again).

Outlines
--------

The lane's netlist at 813.802 ps is the release's: ABC's delay target does not change
its mapping: ``1_2_yosys.v`` equals, byte for byte, the netlist that ``make lane-synth``
(release 1.x, 887.784 ps) gives in the same checkout. The floorplan logs
give::

   Lane outline: cell area 2648.5 um2 with 1678 flops at scan size; the rule would give core 44.010 x 103.950 um (385 rows), die 0 0 46.170 106.110
   Lane outline: frozen core 44.010 x 103.950 um, 57.9% utilization, die 4899.1 um2
   Top outline: 8 lanes of 46.170 x 106.110 um, cell and macro area 44425 um2
   Top outline: the rule would give core 484.380 x 176.580 um (planned height 176.4 um, least 169.1 um), die 0 0 486.540 178.740
   Top outline: frozen core 484.380 x 176.580 um (aspect 2.74), 51.9% utilization, die 86964 um2

So the rules at 58% and 52% give release 1.3's outlines: the lane 46.170 x 106.110 um
(4,899.1 um²) and the top 486.54 x 178.74 um (86,964 um²).

``make utilization`` on the two placements (``UTIL_LANE_ODB``, ``UTIL_TOP_ODB``)::

   utilization fpi_lane         56.3 % (2574 um2 over a core of 4575 um2), start 58 %, at most 68 %
   utilization peregrine_fpi    52.4 % (44782 um2 over a core of 85532 um2), start 52 %, at most 62 %
   slvt fpi_lane          0.5 % (97 of 18414 standard cells), at most 35 %
   slvt peregrine_fpi     0.1 % (11 of 16076 standard cells), at most 35 %

Lane classes (3_place, SS, ideal clocks)
----------------------------------------

=============================================  ==========  ===========================  =====================================
Class                                          Slack (ps)  Worst path                   Decision
=============================================  ==========  ===========================  =====================================
Port inputs to registers                       +32.1       ``bank_sel`` to              none
                                                           ``bank_sel_q``
Registers to port outputs                      −2.1 (8)    ``u_trim.sample[0]`` to      the flow's port alignment after the
                                                           ``dac_out[0]``               tree, as in release 1.3
Bank select into the products                  +14.5       ``bank_sel_q`` to            none; sizing by the flow's repair
                                                           ``u_branch.tree1_q[251]``
Coefficient banks (half) into the products     +173.7      ``u_bank0.coefs[43]``        none
Trim taps into the trim products               +111.4      ``trim_coef_q[37]``          none
Register to register, core                     +14.5       as bank select               none
Register to register, half                     +705.3      ``rst_half_q_n`` to a        none
                                                           lockup latch
=============================================  ==========  ===========================  =====================================

The one short class is the lane's output ports, whose budget stays 133 ps in the grade
(680.8 ps of output delay). The path is a flop, an inverter and the output buffer::

     2    1.6   33.3   60.6   60.6 v u_trim.sample[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.7   20.4   19.3   80.0 ^ _18414_/Y (INVx1_ASAP7_75t_R)
     1    5.3   31.6   29.6  109.6 ^ output197/Y (BUFx2_ASAP7_75t_SL)
                     -680.8  108.0   output external delay
                              -2.1   slack (VIOLATED)

It is the same path class that release 1.3's placement left at −2.3 ps and that its port
alignment closed after the tree. The bank select path reaches the products through four
buffers of a 53-fanout tree and an adder chain; it is sized by the flow.

The lane's flow, from the same run: the placement repair ended at +0.24 ps (30 endpoints
at −46.8 ps before it, worst ``br_out[6]``). After the tree the class table
(``CLASS_STAGE=4_cts``) gives port inputs −9.7 ps (one endpoint, ``bank_sel``), port
outputs +2.5 ps, bank select +42.2 ps, coefficient banks +104.5 ps, trim taps +74.3 ps
and the half class +644.4 ps, and the repair after
global routing ended at +2.1 ps (7 endpoints at −9.0 ps before it).

Top classes (study placement, SS, ideal clocks)
-----------------------------------------------

=============================================  ==========  ===========================================  ======================================
Class                                          Slack (ps)  Worst path                                   Decision
=============================================  ==========  ===========================================  ======================================
Exchange, lane to copy register or lane        +357.2      ``u_lane_1/br_out[2]`` to                    none
                                                           ``u_lane_7/nbr_in[2]``
Exchange, copy register to lane                +414.6      ``u_exchange`` slot to ``u_lane_0``          none
Window to lanes                                +387.0      ``u_gearbox.window[30]``                     none
Bank select to lanes                           +455.6      ``u_bank_select.bank_sel``                   none
Lane outputs to the DAC row                    +303.4      ``u_lane_7/dac_out[1]``                      none
Half ports of the lanes                        +1,094.1    ``u_skew_loop.tap_d2_q[13]``                 none
Half reset to the lanes                        +281.0      ``rst_half_sync_n``                          none
Buffer read data, SRAM to gearbox              +201.1      ``u_sram_g3_c2`` to ``slice_q[10]``          no clk_half capture: placement and
                                                                                                        sizing hold it
Buffer read select to gearbox                  +53.0       ``read_select[2]`` to ``slice_q[36]``        sizing by the flow's repair
Quarter to core                                +53.0       as read select                               as read select
Half to core                                   +303.4      as lane outputs                              none
Core to half                                   +202.9      ``rst_half_sync_n`` to ``coef_we[0]``        none
Core to quarter                                +58.5       ``rst_half_sync_n`` to an SRAM's ``ren_in``  none
Half to quarter, quarter to half               +558.1,     register file and skew loop                  none
                                               +597.3
DAC pins                                       +173.1      ``u_dac_row.dac_data[108]``                  none
Skew-error input                               +1,207.4    ``dac_skew_err[14]``                         none
Register port inputs, outputs                  +1,751.2,   ``ctrl_req``, ``ctrl_rdata[31]``             none
                                               +1,647.3
PCS input                                      +955.7      ``pcs_valid``                                none
Scan outputs (func mode)                       +2.9        ``u_dac_row.dac_data[111]`` to               pin and chain end placement in the
                                                           ``scan_out[35]``                             closure, if the tree takes it
Registers and lanes, core                      +271.3      ``u_gearbox.window[69]``                     none
Register to register, PCS                      +1,277.1    ``word_data[6]`` to ``crc_q[0]``             none
=============================================  ==========  ===========================================  ======================================

The buffer read data, which the plan expected near −40 ps, has 201.1 ps at placement.
The SRAM's typical view with the 10% derate gives 239.8 ps of access, and four AO
cells of the slice select follow::

     1    1.1    7.3  239.8  239.8 v u_latency_buffer.u_sram_g3_c2.u_macro/rdata_out[26] (fakeregfile_128x64)
     1    5.1   65.0   66.2  306.0 v _15573_/Y (AO22x1_ASAP7_75t_R)
     1   12.1  142.1  123.0  429.0 v _15574_/Y (AO221x1_ASAP7_75t_R)
     1    0.5   19.7   93.2  522.2 v _15575_/Y (AO32x1_ASAP7_75t_R)
     1    1.4   24.3   41.4  563.5 v _15576_/Y (AO221x1_ASAP7_75t_L)
                      -23.9  764.9   library setup time
                             201.1   slack (MET)

The read-side path that is short in the class is the select, not the data: the read
select register (an x1 scan flop, 196 ps of slew on its output) drives 192 multiplexer
inputs through a buffer tree::

     2   15.1  195.9  133.2  133.2 ^ u_latency_buffer.u_read.read_select[2]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    62   25.9   54.5   58.9  319.8 v place5896/Y (BUFx5_ASAP7_75t_L)
    38   18.0   25.3   62.3  467.5 v load_slew7187/Y (BUFx16f_ASAP7_75t_R)
                20.4    0.1  711.6 v u_gearbox.slice_q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              53.0   slack (MET)

It keeps 53.0 ps at placement. The scan outputs in func mode (40% of the core period
outside, 325.5 ps) are the top's least class: the chain ends at the DAC register row on
the south edge and reaches ``scan_out[35]`` through nine buffers (460.4 ps), 2.9 ps
inside. Release 1.3's top signed off with this class as its worst path (+35.0 ps,
``u_gearbox.window[69]`` to ``scan_out[34]``, records eco1-2 and release-1.3); at the
grade the budget is 44 ps shorter.

After the tree (study variant, 4 threads) the flow's setup repair started at −221.0 ps on
``u_pcs_input.word_data[41]`` (its ``SE`` pin: the flow leaves ``scan_en`` free in func
mode, and sign-off holds it at 0) and ended at +1.5 ps, worst ``scan_out[35]``. Its hold
repair ended at −89.0 ps on ``u_lane_0/scan_in[0]``, the lane's scan input, against
views from the lane's tree stage, which the full pass replaces by the routed lane's.
The class table with the tree (``CLASS_STAGE=4_cts``) did not end: its first class had
not been timed after 30 minutes, and it was stopped, so the study's class figures after
the tree are the lane's only.

Decision
--------

Every class of both levels is within 5% of the period at placement (the least are the
lane's output ports at −2.1 ps and the top's scan outputs at +2.9 ps), and the SLVT
shares are 0.5% and 0.1% against 35%. No class needs Vt by hand, a floorplan change or a
pipeline stage, and the read data keeps its ``clk_core`` capture: the grade takes no RTL
patch of its own. Its RTL is release 1.3's, ``rtl/`` with ``eco/rtl.patch``, and the
read-to-DAC latency stays 17 cycles (``FIGURE max_read_to_dac_cycles 17``, run
bench-1228-1) against the bound of 22. The classes to watch in the full pass are the
lane's ports, the top's scan outputs in func mode and the read select.

Not run here: classes in shift mode, and the top's classes with the tree.
