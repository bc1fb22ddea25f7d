signoff-eco2-1: release 1.4 at both levels, with the own checks
===============================================================

The sign-off command on the lane (``signoff/fpi_lane.toml``, unchanged) and on release
1.4's top (``signoff/peregrine_fpi_eco2.toml``, then naming the layout of run top-eco2-1,
``--record``),
each with ``-j 3`` or ``-j 4``, then the own checks that ``make signoff`` runs after
them, step by step by hand, at commits 63143eb to 35f83a2 in a build folder that
started empty. This is not a release run: the layouts were built from the working tree
of those commits, not by ``make signoff`` from a clean checkout.

Verdicts
--------

::

   SIGNOFF PASS fpi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS peregrine_fpi_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's equivalence check decides every point against the synthesized netlist, so the
``tool:`` item that kept release 1.3's ECO top open (``peregrine_fpi_eco1:equiv:registers``)
does not arise on a layout made by the flow.

======================================  ==============  ==============
Figure                                  Release 1.3     Release 1.4
======================================  ==============  ==============
Top setup, func SS (ps)                 +35.0           +22.5
Top setup, func FF (ps)                 .               +287.8
Top hold at FF, registers (ps)          +10.8           +9.8
Top hold at FF, output ports (ps)       .               +7.0 (``dac_data[17]``, shift)
Top hold at SS (ps)                     .               +39.1
Top power (mW)                          120.8           120.8
Top IR drop                             0.64%           0.48%
Top cells after synthesis               .               13,342
Lane setup SS / hold FF (ps)            +3.2 / +7.0     +3.2 / +7.0
Bench runs                              17              17
Gate-level runs                         .               24 of 24
Mutants (top)                           29/30, 19/20    29/30, 19/20
Coverage (top)                          100%            100% (486 lines, 182 branches)
======================================  ==============  ==============

The worst setup path is the read side's ``read_select[3]`` into ``u_gearbox.slice_q[34]``
(quarter to core), the class that was also the thinnest on release 1.3's top. The worst
hold path at FF is ``u_exchange.g_phase[0].slot2_q[9]`` to ``slot2_q[8]`` (scan input).

Own checks
----------

========================================  ======================================================
Check                                     Result
========================================  ======================================================
Scan shift, lane and top                  ``SCAN SHIFT PASS`` at both levels
Four-state, released and patched RTL      ``FOUR STATE CHECK PASS`` (rtl, rtl-eco2)
Four-state, final top netlist             see below
Integrator probe (``make preset-probe``)  ``preset_probe: PASS`` (211 loads)
Utilization                               lane 58.2%, top 52.7%, channels 9.99 to 10.04 um,
                                          SLVT 0.4%: ``utilization: PASS``
Flat timing and clock figures             ``clock_figures: FAIL (1 failures)``, below
========================================  ======================================================

Flat timing of the routed hierarchy (``build/flat_timing_eco2``)::

   func  SS  setup WNS     22.5 ps TNS         0.0 ps  hold WNS     22.7 ps TNS         0.0 ps  lane half ports setup 150.8 hold 107.4 ps
   func  SS  clk_core    at lane flops                       9672 pins  insertion   537.3 ps (limit 595)  skew   84.8 ps (limit 100)
   func  FF  setup WNS    209.5 ps TNS         0.0 ps  hold WNS      7.7 ps TNS         0.0 ps  lane half ports setup 486.2 hold 29.0 ps
   shift SS  clk_core    at lane flops                      13424 pins  insertion   558.8 ps (limit 595)  skew  107.8 ps (limit 100)
   FAIL shift SS: clk_core skew 107.8 ps at lane flops is over 100 ps (u_lane_0/u_branch.branch[14]$_DFF_P_/CLK to u_lane_4/trim_coef_q[23]$_DFF_P_/CLK)
   shift FF  setup WNS   2013.1 ps TNS         0.0 ps  hold WNS      7.4 ps TNS         0.0 ps  lane half ports setup 4579.8 hold 29.0 ps

Every slack is positive, and every clock figure is within its limit but one: the skew of
``clk_core`` at lane flops in shift mode at SS, 107.8 ps against 100 ps (release 1.3:
88.6 ps). The arrivals at lane flops (``clock_arrivals.tsv``) show its cause. Within a
lane the spread is about 80 ps in shift mode, where the lane's half flops hang on the core
clock, and the new top's core tree reaches lanes 4 to 7 about 25 ps later than lanes 0 to
3 (earliest lane flop 451.0 to 456.0 ps in lanes 0 to 3, 472.6 to 479.7 ps in lanes 4 to
7). In func mode the same offset gives 84.8 ps of core skew (release 1.3: 65.1 ps). Run top-eco2-2
traces it to the trunk's east half and balances the trunk on the routed database;
record signoff-eco2-2 signs off the balanced layout.

Other insertion and pair figures at func SS: half 569.7 ps and quarter 606.2 ps with its
SRAM read clocks (limit 714 ps), skew half 56.7 ps and quarter 78.3 ps; core/half pairs
63.8 ps, core/quarter −96.4 ps, half/quarter −56.7 ps (limit 100 ps).
