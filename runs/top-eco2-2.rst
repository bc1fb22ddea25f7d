top-eco2-2: lane trunk balance on release 1.4's top
===================================================

Flat timing of top-eco2-1's layout (signoff-eco2-1) failed one clock figure, the skew
of ``clk_core`` at lane flops in shift mode at SS, 107.8 ps against 100 ps. This run
finds its cause and mends it with a scripted stage on the routed database, ``make
top-eco2-balance`` (``flow/peregrine_fpi_eco2/trunk_balance.tcl``), at commit 35f83a2
with the stage added.

Cause
-----

The arrivals at lane flops (``clock_arrivals.tsv`` of the flat run) put every flop of
lanes 4 to 7 about 25 ps later than those of lanes 0 to 3, in both trees. Timing the top
alone with sign-off's SS extraction, in shift mode, gives the lane pins and the trunk
buffers (``top_clock_tree.tcl`` builds the trunk as root, two half buffers, a pair buffer
for each two lanes and a lane buffer for each):

=============================  ============  ============
Point (shift SS, ps)           West          East
=============================  ============  ============
``clk_core_trunk_half_*/A``    234.2         247.2
``clk_core_trunk_half_*/Y``    273.1         293.1
``clk_core_trunk_pair_*/A``    280.0         303.1
``clk_core_trunk_lane_*/Y``    336.0         363.4
Lane ``clk_core`` pins         338.5-343.2   359.8-366.6
Lane ``clk_half`` pins         337.4-340.8   357.3-366.4
=============================  ============  ============

The half buffers stand 112 um from the root on both sides, so the 13 ps between the root
and the east half buffer, and the 7 ps more of that buffer's own stage, come from the
routed wires and their load on the east side. Within a lane the spread is about 80 ps
in shift mode, where the half flops hang on the core clock, so the 25 ps between the
sides took the figure over 100 ps.

Mend
----

The stage swaps the west half buffer and the two west pair buffers of both trunks from
the low to the regular threshold (``BUFx24_ASAP7_75t_L`` to ``_R``, ``BUFx12f_ASAP7_75t_L``
to ``_R``, six cells). The footprint and pins are the same, which the stage checks, so no
wire changes; ORFS's report and GDS steps then write the ``balance`` variant, which the
sign-off configuration names. The cells and the threshold were chosen by timing the same
extraction with the swaps made in OpenSTA:

=======================================  ============  ============
Lane pin spread, SS (ps)                 shift mode    func mode
=======================================  ============  ============
top-eco2-1                               29.2          37.4
West buffers to regular threshold        9.3           16.1
West to regular and east to super-low    22.6          27.9
=======================================  ============  ============

The second choice overshoots, so only the west buffers change. Flat timing on the
balanced layout with the flow's own extraction (``build/flat_timing_eco2_preview``)::

   func  SS  setup WNS     22.4 ps TNS         0.0 ps  hold WNS     22.5 ps TNS         0.0 ps  lane half ports setup 150.8 hold 100.5 ps
   func  SS  clk_core    at lane flops                       9672 pins  insertion   537.3 ps (limit 595)  skew   63.3 ps (limit 100)
   func  FF  setup WNS    212.5 ps TNS         0.0 ps  hold WNS      7.7 ps TNS         0.0 ps  lane half ports setup 486.2 hold 29.0 ps
   shift SS  clk_core    at lane flops                      13424 pins  insertion   558.8 ps (limit 595)  skew   86.3 ps (limit 100)
   shift FF  setup WNS   2013.1 ps TNS         0.0 ps  hold WNS      7.7 ps TNS         0.0 ps  lane half ports setup 4579.8 hold 29.0 ps
   clock_figures: PASS

The stage took 4 minutes. Sign-off and the own checks of the balanced layout are record
signoff-eco2-2.
