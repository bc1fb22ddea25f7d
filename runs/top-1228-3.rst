top-1228-3: the grade's top on ECO 2's sources, with its timing ECO stage
=========================================================================

``make top-1228-final`` (8 threads) at commit 63143eb and ``make top-1228-eco-layout``
(4 threads) at commit 35f83a2, in a build folder that started empty, on the grade's lane
that ``make lane-1228-final lane-1228-views`` rebuilt there. The grade's sources are now
``build/eco2/src`` (``flow/peregrine_fpi_1228/config.mk``), so its RTL is release 1.4's.
The lane is unchanged: its sign-off on the rebuilt layout reads the figures of
lane-1228-2 (setup +3.7 ps at SS, hold +2.3 ps at FF, 7.55 mW).

.. image:: top-1228-3.png

The routed top after the ECO stage, with the stage's 67 hold buffers and its resized
inverter marked (the ring is the picture script's outline around all marked cells).

Base layout
-----------

Global routing ended with no overflow (M2 13.7%, M4 12.6%, M6 13.2% used, 415,703 um),
and detailed routing with 0 violations (5,302, 676, 503, 19, 3, 0). Global placement
took 12 minutes and detailed routing 31.

ECO stage
---------

The first run of the stage stopped in its func SS session: its slew step found one net
over the 304 ps target, driven by an inverter, and sized only buffers::

   ECO: 1 pins over 304.0 ps of slew, on 1 nets
   Error: eco_modes.tcl, 497 ECO: net u_gearbox.window[7] over the slew target is driven by INVx1_ASAP7_75t_R, which is no buffer

Inverters now take the same steps as buffers, a faster threshold of the same size first
(commit 35f83a2). The second run swapped that driver to ``INVx1_ASAP7_75t_L`` (321.1 to
263.7 ps) and added 67 ``BUFx2_ASAP7_75t_R`` for hold (top-1228-2: 34). After its
single route, the check sessions read:

================  ==========  =========
Session           Setup (ps)  Hold (ps)
================  ==========  =========
func SS           +3.5        +36.9
func FF           +151.2      +14.6
shift SS          +1,397.1    +36.9
shift FF          +2,044.8    +6.4
================  ==========  =========

The func SS setup figure is ``scan_out[34]`` in func mode (the base read +4.1 ps on it);
the next endpoints are at +49.2 ps (``scan_out[35]``) and +49.3 ps (gearbox slices).
Top-1228-2's layout had +36.1 ps on the scan outputs. The shift FF hold figure is
``dac_skew_err[10]``, where the routing took back 9.6 ps of the 16 ps margin. Sign-off
and flat timing of this layout are record signoff-1228-3.
