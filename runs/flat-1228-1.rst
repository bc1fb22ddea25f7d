flat-1228-1: flat timing and clock figures of speed grade 1228's first full pass
==============================================================================

``scripts/clock_figures.py --run --config signoff/peregrine_fpi_1228.toml --lane-config
signoff/fpi_lane_1228.toml --reports build/flat_timing_1228`` (4 threads) with the
``scripts/flat_timing.tcl`` of commit 184ab83, on the netlists and SPEF that sign-off
extracted from the layouts of runs lane-1228-1 and top-1228-1. The periods come from the
configurations: each session printed ``clk_core 813.802, clk_half 1627.604, clk_quarter
3255.208, clk_pcs 2560.000, clk_ctrl 4000.000 ps`` in func mode and 5,000 ps in shift
mode. Each session linked 171,032 leaf instances and found no loaded net without
parasitics.

Slack (ps)::

   session   setup WNS   TNS     hold WNS   TNS     across lane boundaries: setup   hold   lane half ports: setup   hold
   func SS        -8.6   -31.7      +23.1     0.0                            +32.4  +23.1                   +97.7   +73.5
   func FF      +205.5     0.0       -1.2    -1.2                           +242.5   +9.4                  +397.5    +9.4
   shift SS    +1296.3     0.0       -7.6    -7.6                          +2544.6  +23.1                 +4312.4   +73.5
   shift FF    +1978.6     0.0       -7.2   -10.1                          +2762.4   +9.4                 +4602.7    +9.4

The script's verdict is ``clock_figures: FAIL (4 failures)``: each session fails on its
negative slack. No clock figure is over its limit.

Setup
-----

The five setup misses (func SS, −8.6 to −2.1 ps) are all inside lane 1, from the trim
tap registers on ``clk_half`` to the trim products on ``clk_core``::

   Startpoint: u_lane_1/trim_coef_q[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_half)
   Endpoint: u_lane_1/u_trim.tree1_q[140]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
                  565.1  565.1   clock network delay (propagated)
     12.3  163.4  126.4  691.5 ^ u_lane_1/trim_coef_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     20.6  134.3   92.0  791.3 ^ u_lane_1/place2012/Y (BUFx2_ASAP7_75t_L)
                  813.8  813.8   clock clk_core (rise edge)
                  451.3 1265.1   clock network delay (propagated)
                        -8.6   slack (VIOLATED)

The launch clock arrives late (565.1 ps) and the capture clock early (451.3 ps): the
two clocks run in separate trees from the divider on, about 480 ps each at the top, so
the 5% OCV derate takes the whole length of both and no reconvergence credit applies.
Alone, with its ports' clocks ideal, the lane timed these paths with room (trim taps
+74.3 ps after its tree, run study-1228-1; lane sign-off +11.1 ps internal worst). At
release 1.3's period the same class had 74 ps more. The x1 tap register with 163 ps of
output slew into a BUFx2 is the first thing to size; the lane's repair needs a margin on
its half-to-core paths for the top's trees, or the top shorter divided trees.

Hold
----

Every hold miss is a skew-error input into the skew loop, as at sign-off (top-1228-1):
``dac_skew_err[14]`` to ``u_skew_loop.skew_err[14]`` at −1.2 ps (func FF), −7.6 ps
(shift SS) and −7.2 ps (shift FF), and at shift FF also bits 5, 12 and 7 (−1.5, −0.8,
−0.7 ps).

Exchange and lane pairs
-----------------------

``exchange_pairs.tsv`` of each func session gives, for each lane, the worst setup and
hold from the registers behind its ``br_out`` pins to each lane or top register that
they reach. The worst pairs at SS::

   from_lane  to        setup_ps  hold_ps
   u_lane_1   u_lane_7  292.3     259.5     (branch[2] to neighbours_q[2])
   u_lane_0   u_lane_6  314.6     244.0
   u_lane_0   u_lane_4  345.5     215.6
   u_lane_1   u_lane_5  353.3     241.3
   u_lane_6   top       589.1      29.9     (branch[2] to u_exchange slot3_q[2])
   u_lane_7   top       587.8      31.8

At FF the least setup is again lane 1 to lane 7 (+466.3 ps), and the least hold lane 6
to the top's copy register (+13.3 ps). The same-cycle exchange from lane 1 to lane 7
keeps 292.3 ps of the 523 ps that the plan gives the top for it.

Clock figures
-------------

=================================================  ==========================  ==========================
Figure (limit)                                     SS                          FF
=================================================  ==========================  ==========================
``clk_core`` insertion at lane flops (595 ps)      538.3 ps, skew 62.8 ps      332.1 ps, skew 43.9 ps
``clk_half`` insertion at lane flops (714 ps)      575.5 ps, skew 61.1 ps      357.2 ps, skew 57.0 ps
``clk_quarter`` at top flops (714 ps)              552.3 ps, skew 50.5 ps      332.7 ps, skew 49.5 ps
``clk_quarter`` with SRAM read clocks              580.6 ps, skew 78.8 ps      356.8 ps, skew 73.6 ps
Core/half crossing pairs (100 ps)                  69.6 ps (208,291 pairs)     51.6 ps
Core/quarter crossing pairs (100 ps)               46.4 ps (893 pairs)         −49.4 ps
Half/quarter crossing pairs (100 ps)               41.8 ps (758 pairs)         −37.4 ps
``clk_core`` in shift mode (595 ps)                566.8 ps, skew 92.8 ps      350.1 ps, skew 62.8 ps
=================================================  ==========================  ==========================

The worst core/half pair is inside lane 1 (``u_bank1.coefs[140]`` to
``u_branch.tree1_q[63]``), and the worst core/quarter pair is an SRAM's read clock
against a gearbox slice register. Against release 1.3 (insertion 539.3, 571.1 and 606.8
ps at SS) the grade's trees are as long; the shift-mode skew at lane flops, 92.8 ps,
is the figure nearest its limit.
