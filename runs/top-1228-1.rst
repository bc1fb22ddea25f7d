top-1228-1: the top of speed grade 1228, first full pass
=======================================================

``make top-1228-final`` at commit dc652ac, 8 threads, from an empty folder, on the views
that ``make lane-1228-views`` wrote from the routed lane of run lane-1228-1 (one session
a corner, with the lane's SPEF) and on the patched sources of ``make eco1-source``
(release 1.3's RTL, frozen at 9ed6480). Core 813.802 ps, half 1,627.604 ps, quarter
3,255.208 ps; the flow settings, scripts and outline are release 1.3's top's (486.54 x
178.74 um, run study-1228-1). The whole flow took 38 minutes (detailed routing 19).

.. image:: top-1228-1.png

The routed top (``make layout-picture PICTURE_ODB=build/flow/peregrine_fpi_1228/results/
asap7/peregrine_fpi/base/6_final.odb PICTURE_MARK=``): the eight lanes west to east, the
twelve SRAMs in the top strip above lanes 4 to 7, the DAC register row along the south
edge, and the routed clock wires by layer. The floorplan and the clock plan are release
1.3's.

Flow
----

=========================================  ==================================================
Stage                                      Result
=========================================  ==================================================
Synthesis                                  13,190 cells, 26,435 um² of top logic
Floorplan                                  51.9% (``top_outline.tcl``)
Global placement                           routability mode: eight rounds of inflation,
                                           routing congestion at best 1.29 (estimate), 401 s
Placement repair                           −164.9 ps to +4.7 ps (ideal clocks)
Clock tree                                 balance rounds from offsets of −97.4..−39.9 ps to
                                           −20.3..−2.0 ps against 485.3 ps; setup repair
                                           −96.2 ps (``u_read.underruns[15]``) to +1.6 ps;
                                           hold repair 1,385 endpoints, 988 buffers, left
                                           −31.9 ps at ``u_lane_4/scan_in[0]``
Global routing                             0 overflow (M2 13.9%, M4 12.8%, M6 12.7% used),
                                           418,077 um; setup repair −175.0 ps (most on
                                           ``SE`` pins, which the flow leaves free) to
                                           −28.5 ps at ``scan_out[35]``; hold −27.1 ps left
                                           at ``u_lane_3/scan_in[0]``, 71 buffers
Detailed routing                           5,468, 659, 356, 22, 0 violations
=========================================  ==================================================

The flow's figures above are its own, with the flow's SDC (``scan_en`` free in func
mode). Sign-off times func with ``scan_en`` held at 0 and reads its own extraction.

Sign-off
--------

``signoff run signoff/peregrine_fpi_1228.toml -j 4 --record`` on this layout (61
minutes), started before the rows for the gate-level runs were in
``signoff/pending``::

   PASS  lock, size, structure, design, equiv, parasitics, electrical, corners,
         crossings, lvs, placement, clocks, constrained, exceptions, sdc, grid, power,
         macros, ir, routing, rtl, drc, goals
   FAIL  slack        39 of 42 items passed
           fail hold/func/FF: -0.001726 ns (at least 0), dac_skew_err[14] to u_skew_loop.skew_err[14]$_DFF_P_/D; 1 of 5390 endpoints miss, by 0.001726 ns in all
           fail hold/shift/TT: -0.004245 ns (at least 0), dac_skew_err[14] to u_skew_loop.skew_err[14]$_DFF_P_/D; 1 of 6262 endpoints miss, by 0.004245 ns in all
           fail hold/shift/FF: -0.009971 ns (at least 0), dac_skew_err[14] to u_skew_loop.skew_err[14]$_DFF_P_/D; 5 of 6262 endpoints miss, by 0.02401 ns in all
   OPEN  coverage, bench, mutants (the vector run, listed)
   FAIL  gatesim      22 of 24 items passed (the vector run at gate level, synth and final)
   FAIL  levels       0 of 1 items passed
           fail fpi_lane: build/signoff/fpi_lane_1228/report.json says FAIL
   SIGNOFF FAIL peregrine_fpi_1228 (not signed off): 23 passed; failed: gatesim, slack, levels; open: bench, coverage, mutants; not applicable: frozen, antenna, rebuilt, faults, record

The equivalence check passes in 40 s, with every compare point decided. The ``rtl``
check notes that 32 of 8,286 compare points, the deframer's CRC registers, rest on
20,000 random cycles and not on a proof.

=========================================  ==================================================
Figure                                     Value
=========================================  ==================================================
Setup at SS, func                          +10.7 ps, ``u_read.read_select[2]`` to
                                           ``u_gearbox.slice_q[41]`` (read select class)
Output setup at SS, func                   +83.2 ps, ``u_gearbox.window[76]`` to
                                           ``scan_out[34]``
Setup at TT, FF (func)                     +168.3 ps, +197.5 ps (TT worst an output)
Setup at SS, shift                         +1,296 ps
Hold, func                                 SS +25.0 ps, TT +7.6 ps, FF −1.7 ps
Hold, shift                                SS +3.8 ps, TT −4.2 ps, FF −10.0 ps (5 endpoints,
                                           −24.0 ps in all)
Clock arrival at SS, func                  core 483.4, half 505.8, quarter 497.3, PCS 320.3,
                                           control 115.2 ps (FF core 289.8 ps)
Port registers against their mean, SS      core 22.0 ps (limit 40.7), PCS 26.5 ps (limit
                                           128), quarter 13.6 ps, half 5.1 ps
Clock slew                                 26.7 ps at TT (limit 60)
Power                                      126.9 mW (workload, SS), 120.5 mW of it in the
                                           SRAMs
Static IR drop                             VDD 0.51%, VSS 0.45% (limit 1.0%)
Router and deck violations                 0, 0
=========================================  ==================================================

Every hold miss is a skew-error input into its capture register of the skew loop:
``dac_skew_err[14]`` in func at FF and in shift at TT, and bits 14, 5, 12, 7 and 8 (−10.0
to −2.7 ps) in shift at FF (``timing/shift/FF/hold.rpt`` of the run). The flow's hold
repair left them. A hold buffer
on that input, as an ECO stage on the routed database, is the closure's fix. The lane
scan inputs that the flow's repair left at −27.1 ps pass at sign-off (shift hold at SS
+3.8 ps, worst again ``dac_skew_err[14]``). The ``levels`` item reads the lane's report of
its first run, which failed on the gate-level vector runs and the figures row; the
lane's second run is ``SIGNOFF OPEN`` (run lane-1228-1).

Path classes on the routed top
------------------------------

``scripts/timing_classes.tcl`` of commit 59e07f9 on sign-off's database and SS
parasitics of this layout (``CLASS_ODB=build/signoff/peregrine_fpi_1228/layout/final.odb``,
``CLASS_SPEF=.../parasitics/SS.spef``, ``CLASS_TREE=1``, func mode, the flow's
``FLOW_SCAN_FREE=1`` not set, so ``scan_en`` held at 0 as at sign-off), stopped by a
15-minute time-out while it timed the class "core to half"::

   exchange, lane to copy register or lane           312.6 ps  u_lane_1/br_out[2] -> u_lane_7/nbr_in[2]
   exchange, copy register to lane                   279.7 ps  u_exchange.g_phase[1].slot3_q[1]$_DFF_P_/QN -> u_lane_1/nbr_in[33]
   window to lanes                                   238.2 ps  u_gearbox.window[24]$_DFF_P_/QN -> u_lane_0/smp_win[24]
   bank select to lanes                              413.5 ps  u_bank_select.bank_sel$_SDFF_PN0_/QN -> u_lane_0/bank_sel
   lane outputs to the DAC row                       336.9 ps  u_lane_7/dac_out[0] -> u_dac_row.dac_data[7]$_DFF_P_/D
   half ports of the lanes                          1028.0 ps  u_skew_loop.tap_d1_q[7]$_DFF_P_/QN -> u_lane_7/trim_coef[21]
   half reset to the lanes                           121.9 ps  u_clock_reset.rst_half_sync_n$_SDFF_PN0_/QN -> u_lane_7/rst_half_n
   buffer read data, SRAM to gearbox                  55.2 ps  u_latency_buffer.u_sram_g3_c2.u_macro/rdata_out[51] -> u_gearbox.slice_q[35]$_DFF_P_/D
   buffer read select to gearbox                      10.7 ps  u_latency_buffer.u_read.read_select[2]$_SDFFCE_PN0P_/QN -> u_gearbox.slice_q[41]$_DFF_P_/D
   quarter to core                                    10.7 ps  (the read select)
   half to core                                      312.6 ps  (the exchange)

These are the top's classes against the lane views, at the lanes' pins; the lanes'
inside is timed flat in run flat-1228-1. ``scripts/top_read_paths.tcl`` gives the same
read data (+55.2 ps), read select (+10.7 ps), ``dac_out`` (+336.9 ps) and ``br_out``
(+312.6 ps) figures in a minute. The buffer read data, which the plan expected near
−40 ps, keeps +55.2 ps after routing; the read select, an x1 scan flop that drives 192
multiplexer inputs through a buffer tree, is the top's worst setup path and the class
for the closure to size. The classes after "half to core" were not timed by the script;
sign-off's and flat timing's figures stand for them.
