flat-1228-2: flat timing and clock figures of the grade after closure
====================================================================

``scripts/clock_figures.py --run --config signoff/peregrine_fpi_1228.toml --lane-config
signoff/fpi_lane_1228.toml --reports build/flat_timing_1228`` (4 threads) at commit
beba7f6, on the netlists and SPEF that sign-off extracted from the layouts of runs
lane-1228-2 and top-1228-2 (the top's ECO layout). Each session linked 171,319 leaf
instances and found no loaded net without parasitics. The four sessions took 5
minutes.

Slack (ps)::

   session   setup WNS   TNS     hold WNS   TNS     across lane boundaries: setup   hold   lane half ports: setup   hold
   func SS       +10.3     0.0      +19.2     0.0                            +56.5  +19.2                   +77.2   +74.3
   func FF      +181.8     0.0       +6.6     0.0                           +262.5   +9.5                  +371.5    +9.5
   shift SS    +1316.9     0.0      +19.2     0.0                          +2568.1  +19.2                 +4292.6   +74.3
   shift FF    +2005.1     0.0       +6.6     0.0                          +2779.3   +9.5                 +4576.8    +9.5

Against flat-1228-1, setup at func SS went from −8.6 ps (TNS −31.7) to +10.3 ps, and
hold from −1.2 (func FF), −7.6 (shift SS) and −7.2 ps (shift FF) to +6.6, +19.2 and +6.6
ps. The worst hold is now inside the lanes, ``u_branch.history_tap[8].history_q[9]`` to
``history_q[11]`` (lanes 0 and 4), which the lane alone holds with +2.3 ps at FF.

Half-to-core paths in each lane
-------------------------------

``half_core_lanes.tsv`` of each func session, the worst path from each lane's
``clk_half`` registers to its ``clk_core`` registers (ps):

=====  =============  ============  =============  ============  =====================
Lane   Setup SS       Hold SS       Setup FF       Hold FF       flat-1228-1 setup SS
=====  =============  ============  =============  ============  =====================
0      +12.3          +77.4         +368.1         +30.6         −7.5
1      +11.2          +77.9         +367.2         +31.1         −8.6
2      +11.4          +77.2         +368.6         +29.1         −5.6
3      +11.0          +77.4         +368.3         +29.3         −4.8
4      +13.2          +75.3         +369.6         +28.0         +17.8
5      +14.0          +74.5         +370.4         +27.3         +17.8
6      +20.6          +68.8         +375.9         +22.7         +15.4
7      +21.3          +68.2         +376.7         +22.2         +15.8
=====  =============  ============  =============  ============  =====================

Every lane's worst half-to-core path is a trim tap register into the trim products.
Lanes 0 to 5 read 11.0 to 14.0 ps and lanes 6 and 7 about 21 ps at SS. The lane's 90 ps repair margin (lane-1228-2) left +92.6 ps on these paths alone;
the top takes 71 to 82 ps of it.

Exchange
--------

``exchange_pairs.tsv`` at SS: the least setup is lane 0 to lane 6, +277.4 ps
(``branch[14]`` to ``neighbours_q[14]``), then lane 1 to lane 7, +292.0 ps; the least
hold lane 6 to the top's copy register ``u_exchange.g_phase[0].slot3_q[7]``, +33.8 ps at
SS and +16.6 ps at FF.

Clock figures
-------------

=================================================  ==========================  ==========================
Figure (limit)                                     SS                          FF
=================================================  ==========================  ==========================
``clk_core`` insertion at lane flops (595 ps)      536.4 ps, skew 61.8 ps      330.6 ps, skew 43.4 ps
``clk_half`` insertion at lane flops (714 ps)      581.5 ps, skew 48.3 ps      361.8 ps, skew 45.0 ps
``clk_quarter`` at top flops (714 ps)              539.6 ps, skew 27.6 ps      320.1 ps, skew 27.5 ps
``clk_quarter`` with SRAM read clocks              581.8 ps, skew 71.1 ps      347.8 ps, skew 55.2 ps
Core/half crossing pairs (100 ps)                  74.3 ps (208,291 pairs)     56.3 ps
Core/quarter crossing pairs (100 ps)               −49.6 ps (893 pairs)        −35.7 ps
Half/quarter crossing pairs (100 ps)               −43.3 ps (758 pairs)        −31.6 ps
``clk_core`` in shift mode (595 ps)                573.6 ps, **skew 100.3 ps** 354.9 ps, skew 68.5 ps
=================================================  ==========================  ==========================

The script's verdict is ``clock_figures: FAIL (1 failures)``::

   FAIL shift SS: clk_core skew 100.3 ps at lane flops is over 100 ps (u_lane_0/u_branch.branch[13]$_DFF_P_/CLK to u_lane_3/u_bank1.coefs[140]$_DFFE_PP_/CLK)

In shift mode the dividers are bypassed and ``clk_core`` reaches every lane flop, the
half registers through the bypassed half tree. That figure was 92.8 ps in flat-1228-1,
the nearest to its limit then; the rebuilt top's trees moved it 7.5 ps, to 0.3 ps over
the limit. Its two ends are a core register of lane 0 and a half register (bank
coefficient) of lane 3. Every other figure is within its limit. The shift-mode skew is
a miss of the grade, listed in ``signoff/pending``; its fix is in the top's clock
balance in shift mode (the bypassed half tree against the core tree at the lanes), which
was not attempted in this run.
