classes-1228-1: path classes of the grade's routed top and lane
===============================================================

``scripts/timing_classes.tcl`` gives the worst setup path of each path class at SS in
func mode. On the routed top it had stopped in the class "core to half" (record
top-1228-1). The runs below are on the layouts of runs lane-1228-1 and top-1228-1
(``6_final.odb`` of both levels, the top against the lane views in
``build/flow/fpi_lane_1228/views`` and ``fakeregfile_128x64.lib``), one thread a
session. The top reads sign-off's SS parasitics
(``build/signoff/peregrine_fpi_1228/parasitics/SS.spef``) and the lane its own
``6_final.spef``. The outputs and probe sessions are in
``build/study-1228/classes-1228-1``, and the tables of record in ``build/study-1228``.

Cause
-----

Each query was timed alone in a session on the routed top, after the full update
(libraries, database and SDC 8.2 s, SPEF 3.0 s, full update 2.0 s):

===========================================================  ===================  ============
Query (``find_timing_paths -path_delay max``)                  Worst path           Time
===========================================================  ===================  ============
from the 520 half registers to the 365 core registers        +312.6 ps            0.4 s
from the 114 quarter registers to the 365 core registers     +10.7 ps             0.2 s
from the clock pins of the 365 core registers                not ended            over 6 min
from the 357 core flops outside the lanes                    not ended            over 3 min
from one DAC row flop                                        no path              0.4 s
from the 11 core flops of ``u_clock_reset``                  +96.1 ps             0.5 s
from the 113 DAC row flops                                   not ended            over 4.5 min
the same, CRPR switched off                                  not ended            over 1.5 min
``-from [get_clocks clk_core] -to [get_clocks clk_half]``    +82.9 ps (a port)    0.2 s
the same, failing endpoints (``-group_path_count 100000``)   0 paths              0.0 s
===========================================================  ===================  ============

The first two rows are the old "half to core" and "quarter to core" classes, which end
at the core registers. The others end at the half registers or at clk_half.

A search filtered from a list of registers costs time that grows with the list on the
top with its propagated tree. One DAC row flop takes 0.4 s, and all 113 flops of the
DAC row had not ended after 4.5 minutes. The same
script ends in 17 s on the top's placed database with ideal clocks, and on the routed
lane the 1,209 core flops take 1.3 s. Switching CRPR off did not help. Why the tool's filtered
search grows this way was not examined further. The failing-endpoint count was not the
cause either: wherever the worst-path query ended, the count took no longer (0.0 to
1.1 s).

The search from a clock is fast, but it takes in port paths. On the routed lane the
worst clk_core to clk_core path is the output ``br_out[1]`` (+6.4 ps) and the worst
clk_half path is the input ``trim_coef[52]`` (+240.3 ps), where the register lists give
+11.1 and +640.3 ps. On the top ``scan_in`` and ``scan_en`` lead the core to half paths.

Fix
---

The classes between two clocks (the lane's two register classes, the top's six
crossings, "registers and lanes, core" and "register to register, PCS") now search
``-from`` the launch clock ``-to`` the capture clock, one path per endpoint, and drop
paths that start or end at a port. An endpoint whose worst path starts at a port can
hide a register path behind it, so those endpoints are searched again with 2, 4, 8 and
more paths each, until a register path shows with fewer port paths ahead of it than
the depth, or the endpoint's paths end. The script fails when one is still undecided at
256 paths. The same listing gives the count of endpoints below 0. The log gives each
such class's endpoints and how deep it searched::

   timing_classes: clk_core to clk_half, 577 endpoints, 1352 searched again, 8 paths deep
   timing_classes: clk_core to clk_core, 1871 endpoints, 1121 searched again, 8 paths deep
   timing_classes: clk_pcs to clk_pcs, 2004 endpoints, 786 searched again, 8 paths deep

The count of endpoints searched again adds up over the rounds. The other classes keep
their filters, and count failing endpoints only where the worst slack is below 0. The
full path report is written from the path found, instead of searching again. The
classes targets pass ``CLASS_SPEF``, and the table gains a column of seconds (commits
700b677 and c47ac61). The runs of record below are at c47ac61. The comparisons were
made at 700b677, whose searches are the same.

The new form gives the old one's path wherever the old one ends:

============================================  ==================================================
Comparison                                    Result
============================================  ==================================================
Routed lane at 813.802 ps                     7 of 7 classes equal in slack, start and end
Routed lane at 700 ps (``CORE_PERIOD_PS``)    7 of 7 equal, counts too (379 endpoints of
                                              core below 0, 161 port inputs, 48 trim taps)
Placed top at 813.802 ps and at 700 ps        21 of 23 equal, counts too ("core to quarter"
                                              −90.8 ps with 6 endpoints at 700 ps)
Routed top, the 11 classes the old form ends  10 of 11 equal
============================================  ==================================================

The two classes that differ are "half to core" and "registers and lanes, core". The
lanes are in both the half and the core register lists, since each has pins of both
clocks, so the old lists took in every lane path of any clock. The old "half to core"
of the routed top, +312.6 ps from ``u_lane_1/br_out[2]`` to ``u_lane_7/nbr_in[2]``, is
launched and captured by clk_core (the exchange class's path). The true half to core
crossing is +492.1 ps. At placement the old "registers and lanes, core" was the half
reset into ``u_lane_7/rst_half_n``, a core to half path.

Timings
-------

=============================  ==========================================  ======================
Run                            Before (59e07f9)                            After (c47ac61)
=============================  ==========================================  ======================
Routed top, 23 classes         11 classes in 23 s, then "core to half"     20.1 s (make 20.9 s)
                               not ended by the 20-minute time-out
Routed lane, 7 classes         40 s                                        22.9 s (make 23.6 s)
Placed top, 23 classes         17 s                                        13 s
=============================  ==========================================  ======================

Of the routed top's 20.1 s, 15 s are spent reading the design and updating timing.
Every class then took 0.0 to 0.5 s. On the lane the three classes from register lists
take 1.2 to 1.4 s each, and "register to register, core" 2.2 s.

Routed top
----------

``make classes-top-1228 CLASS_STAGE=6_final CLASS_SPEF=$PWD/build/signoff/peregrine_fpi_1228/parasitics/SS.spef
FLOW_CORES=1`` (``build/study-1228/top_base_6_final_func.tsv``). The flow's
``FLOW_SCAN_FREE=1`` leaves ``scan_en`` free. A run with ``scan_en`` held at 0 as at
sign-off gives the same table.

=========================================  =========  =====  ===========================================================  ==========================================================
Class                                      Slack ps   < 0    Startpoint                                                   Endpoint
=========================================  =========  =====  ===========================================================  ==========================================================
exchange, lane to copy register or lane    +312.6     0      ``u_lane_1/br_out[2]``                                       ``u_lane_7/nbr_in[2]``
exchange, copy register to lane            +279.7     0      ``u_exchange.g_phase[1].slot3_q[1]$_DFF_P_/QN``              ``u_lane_1/nbr_in[33]``
window to lanes                            +238.2     0      ``u_gearbox.window[24]$_DFF_P_/QN``                          ``u_lane_0/smp_win[24]``
bank select to lanes                       +413.5     0      ``u_bank_select.bank_sel$_SDFF_PN0_/QN``                     ``u_lane_0/bank_sel``
lane outputs to the DAC row                +336.9     0      ``u_lane_7/dac_out[0]``                                      ``u_dac_row.dac_data[7]$_DFF_P_/D``
half ports of the lanes                    +1,028.0   0      ``u_skew_loop.tap_d1_q[7]$_DFF_P_/QN``                       ``u_lane_7/trim_coef[21]``
half reset to the lanes                    +121.9     0      ``u_clock_reset.rst_half_sync_n$_SDFF_PN0_/QN``              ``u_lane_7/rst_half_n``
buffer read data, SRAM to gearbox          +55.2      0      ``u_latency_buffer.u_sram_g3_c2.u_macro/rdata_out[51]``      ``u_gearbox.slice_q[35]$_DFF_P_/D``
buffer read select to gearbox              +10.7      0      ``u_latency_buffer.u_read.read_select[2]$_SDFFCE_PN0P_/QN``  ``u_gearbox.slice_q[41]$_DFF_P_/D``
quarter to core                            +10.7      0      ``u_latency_buffer.u_read.read_select[2]$_SDFFCE_PN0P_/QN``  ``u_gearbox.slice_q[41]$_DFF_P_/D``
half to core                               +492.1     0      ``u_regs.bank$_SDFFE_PN0P_/QN``                              ``u_bank_select.bank_sel$_SDFF_PN0_/D``
core to half                               +96.1      0      ``u_clock_reset.rst_half_sync_n$_SDFF_PN0_/QN``              ``u_regs.coef_we[5]$_SDFF_PN0_/D``
core to quarter                            +61.8      0      ``u_clock_reset.rst_half_sync_n$_SDFF_PN0_/QN``              ``u_latency_buffer.u_read.read_select[2]$_SDFFCE_PN0P_/D``
half to quarter                            +480.7     0      ``scan_lockup_33_0/Q``                                       ``u_latency_buffer.u_sync_published.q[6]$_DFF_P_/SI``
quarter to half                            +480.0     0      ``u_skew_loop.skew_err[2]$_DFF_P_/QN``                       ``u_skew_loop.step_q[15]$_DFF_P_/D``
DAC pins                                   +174.6     0      ``u_dac_row.dac_data[2]$_DFF_P_/QN``                         ``dac_data[2]``
skew-error input                           +1,141.1   0      ``dac_skew_err[6]``                                          ``u_skew_loop.skew_err[6]$_DFF_P_/D``
register port inputs                       +1,741.1   0      ``ctrl_wdata[3]``                                            ``u_ctrl_port.wdata_q[3]$_DFFE_PP_/D``
register port outputs                      +1,623.6   0      ``u_ctrl_port.ctrl_rdata[30]$_SDFFE_PN0P_/QN``               ``ctrl_rdata[30]``
PCS input                                  +915.4     0      ``pcs_valid``                                                ``u_pcs_input.word_valid$_SDFF_PN0_/D``
scan outputs in this mode                  +67.7      0      ``u_gearbox.window[76]$_DFF_P_/QN``                          ``scan_out[34]``
registers and lanes, core                  +104.5     0      ``u_clock_reset.u_core_reset.stage2_q$_DFF_PN0_/QN``         ``u_clock_reset.half_q$_SDFF_PN0_/D``
register to register, PCS                  +1,096.8   0      ``u_pcs_input.word_data[6]$_DFF_P_/QN``                      ``u_latency_buffer.u_deframer.crc_q[15]$_DFFE_PP_/D``
=========================================  =========  =====  ===========================================================  ==========================================================

Routed lane
-----------

``make classes-lane-1228 CLASS_STAGE=6_final
CLASS_SPEF=$PWD/build/flow/fpi_lane_1228/results/asap7/fpi_lane/base/6_final.spef
FLOW_CORES=1`` (``build/study-1228/lane_6_final_func.tsv``):

==========================================  =========  =====  ===================================  ===================================
Class                                       Slack ps   < 0    Startpoint                           Endpoint
==========================================  =========  =====  ===================================  ===================================
port inputs to registers                    +17.1      0      ``rst_core_n``                       ``rst_core_q_n$_DFF_P_/D``
registers to port outputs                   +6.4       0      ``u_branch.branch[1]$_DFF_P_/QN``    ``br_out[1]``
bank select into the products               +11.1      0      ``bank_sel_q$_SDFF_PN0_/QN``         ``u_branch.tree1_q[248]$_DFF_P_/D``
coefficient banks (half) into the products  +122.0     0      ``u_bank0.coefs[43]$_DFFE_PP_/QN``   ``u_branch.tree1_q[611]$_DFF_P_/D``
trim taps into the trim products            +68.7      0      ``trim_coef_q[9]$_DFF_P_/QN``        ``u_trim.tree1_q[140]$_DFF_P_/D``
register to register, core                  +11.1      0      ``bank_sel_q$_SDFF_PN0_/QN``         ``u_branch.tree1_q[248]$_DFF_P_/D``
register to register, half                  +640.3     0      ``rst_half_q_n$_DFF_P_/QN``          ``scan_lockup_1_0/D``
==========================================  =========  =====  ===================================  ===================================

Failures
--------

A SPEF name that names no file stops the run before anything is read::

   timing_classes: FAIL CLASS_SPEF names no readable file: /work/main/build/flow/fpi_lane_1228/results/asap7/fpi_lane/base/6_final.spf
   make: *** [flow/grade1228.mk:133: classes-lane-1228] Error 2

``CLASS_ONLY='^no such class$'`` ends with ``timing_classes: FAIL CLASS_ONLY matches no
class: ^no such class$`` and make's error. A class between two clocks fails on a clock
that the mode does not define. The top defines no divided clocks in shift mode, so its
crossing classes will fail there (not run), and the other classes must be picked with
``CLASS_ONLY``.

Not checked
-----------

Shift mode and the other corners were not run. The old script on the routed top was
stopped by its time-out, so its "core to half" and later classes have no figures to
compare at that stage. The placed top stands in for them. The top's "scan outputs in
this mode" gives +67.7 ps here against sign-off's +83.2 ps for the same output
(top-1228-1). That difference was not examined. The search again went 8 paths deep at
most on these databases, so the failure at 256 paths was not seen. The tables hold for
the layouts of lane-1228-1 and top-1228-1. When the layouts are rebuilt, the targets
must be run again.
