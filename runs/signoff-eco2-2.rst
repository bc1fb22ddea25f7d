signoff-eco2-2: release 1.4 after the lane trunk balance
========================================================

The sign-off command on release 1.4's top (``signoff/peregrine_fpi_eco2.toml``, naming
the ``balance`` variant of run top-eco2-2, ``-j 4 --record``, out
``build/signoff/peregrine_fpi_eco2-2``), then flat timing, scan shift, four-state on
the final netlist, utilization and ``make handoff``, step by step by hand at commit
18e158b. The lane's sign-off is that of signoff-eco2-1 (``SIGNOFF PASS fpi_lane``, 28
passed). It is not a release run.

::

   SIGNOFF PASS peregrine_fpi_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==============  ==============
Figure                                  top-eco2-1      top-eco2-2
======================================  ==============  ==============
Setup, func SS (ps)                     +22.5           +22.4 (read select into the gearbox)
Setup, func FF (ps)                     +287.8          +285.1
Hold at FF, registers (ps)              +9.8            +15.2
Hold at FF, output ports (ps)           +7.0            +13.9 (``dac_data[17]``, shift)
Hold at SS (ps)                         +39.1           +38.9
Power (mW), IR drop                     120.8, 0.48%    120.8, 0.48%
======================================  ==============  ==============

Bench 17 of 17, gate-level runs 24 of 24, mutants 29/30 and 19/20, 100% lines and
branches, equivalence with every point decided.

Own checks: ``clock_figures: PASS`` (``build/flat_timing_eco2``), ``SCAN SHIFT PASS``,
``FOUR STATE CHECK PASS`` on the final netlist, ``utilization: PASS`` (lane 58.2%, top
52.7%, channels 9.99 to 10.04 um, SLVT 0.4%) and ``view_check: PASS`` of ``make
handoff``. Flat timing with sign-off's extraction gives the figures of top-eco2-2's
preview::

   func  SS  setup WNS     22.4 ps TNS         0.0 ps  hold WNS     22.5 ps TNS         0.0 ps  lane half ports setup 150.8 hold 100.5 ps
   func  SS  clk_core    at lane flops                       9672 pins  insertion   537.3 ps (limit 595)  skew   63.3 ps (limit 100)
   func  SS  clk_half    at lane flops                       3752 pins  insertion   569.7 ps (limit 714)  skew   36.9 ps (limit 100)
   func  SS  clk_core/clk_half        208292 pairs  worst skew    61.7 ps (limit 100)
   func  SS  clk_core/clk_quarter        893 pairs  worst skew   -96.4 ps (limit 100)
   func  FF  setup WNS    212.5 ps TNS         0.0 ps  hold WNS      7.7 ps TNS         0.0 ps  lane half ports setup 486.2 hold 29.0 ps
   shift SS  clk_core    at lane flops                      13424 pins  insertion   558.8 ps (limit 595)  skew   86.3 ps (limit 100)
   shift FF  setup WNS   2013.1 ps TNS         0.0 ps  hold WNS      7.7 ps TNS         0.0 ps  lane half ports setup 4579.8 hold 29.0 ps
   clock_figures: PASS

The row ``clock_figures_eco2_shift_skew`` left ``signoff/pending``. The thinnest clock
figure is the core/quarter pair of the reset release register and an SRAM read clock,
−96.4 ps against 100 ps, as on top-eco2-1 (release 1.3: −83.8 ps). Not run: ``make
signoff`` as one command, the release bars (``--release``) and the integrator probe on
this layout (it runs on the RTL only; it passed at commit 35f83a2, ci-13).
