eco1-1: ECO 1 (integrator preset) on release 1.1's routed top
=============================================================

``make eco1`` at commit 1605983 (the stage's scripts as committed there), 8 threads, on
``build/flow/peregrine_fpi/results/asap7/peregrine_fpi/eco/6_final.odb``: release 1.1's
routed top after its timing ECO stage, as the clean build of record release-1.1 left it.
The lane was not touched. Steps and times on a machine shared with one sign-off run:

=====================================  ===========  ======================================
Step                                   Time         Result
=====================================  ===========  ======================================
``eco1-synth`` (patched copy, top's    1.5 min      13,144 cells, the same 1,630 registers
settings)                                           and ports as release 1.1's netlist
``eco_cones.py`` (plan)                1 min        20 endpoints change, all
                                                    ``u_skew_loop.skew_acc[0..19]/D``;
                                                    306 cells in their new cones
step ``edit`` (func mode)              3 min        152 cells removed, 306 added, one hold
                                                    buffer
step ``repair`` (shift mode)           1 min        no repair needed
step ``route`` (func mode)             36 min       404 nets routed, 0 violations
final report and GDS                   8 min        ``6_final.*`` of the ``eco1`` variant
=====================================  ===========  ======================================

Plan
----

Synthesis with the base settings maps the whole flat top again, so the two netlists
differ in structure far from the change. ``eco_cones.py`` reported::

   eco_cones: 1215 of 6646 endpoints have a cone of another structure
   eco_cones: 0 of them differ in 8192 random patterns
   eco_cones: BDDs prove 1167 equal and show 20 different; 29 left to ABC
   eco_cones: ABC proves 29 equal and shows 0 different
   eco_cones: 306 logic cells in the new fan-in cones
   eco_cones: wrote .../eco1_plan.tcl: 306 cells, 306 internal nets, 69 register outputs in, 20 endpoints

The 20 endpoints are the integrator's registers and nothing else, as expected. Random
patterns miss the load, which needs ``access``, ``access_we`` and a 12-bit address at
once. The 29 left to ABC are the skew loop's multipliers, which blow up as BDDs. The
deframer's CRC registers, whose XOR trees synthesis re-associated, are proved by the BDDs
in seconds; ABC's ``cec`` on the whole design had not ended after 35 minutes on them.

Edit, placement and repair
--------------------------

The old logic in front of the 20 registers was 199 cells, 152 of which drove nothing
once the new cones fed the registers, and were removed. 957 fill cells were taken out of
a window 16.4 by 13.6 um around the registers, and the 306 new cells were legalized there
with every other cell locked (largest move 5.4 um). Worst slack of the changed endpoints
(ps), with placement parasitics, then after routing from the stage's own extraction:

==============  ===========  ===========  ===================  ==============
Mode, corner    Check        Placed       After the repair     After routing
==============  ===========  ===========  ===================  ==============
func SS         setup        +326.3       +176.2               +184.1
func SS         hold         +112.7       +151.8               +160.2
func FF         setup        +613.9       +548.1               +548.4
func FF         hold         −36.3        +17.4                +28.9
shift SS        setup        +4,066.3     no repair            .
shift SS        hold         +151.8       no repair            .
shift FF        setup        +4,485.1     no repair            .
shift FF        hold         +65.5        no repair            .
==============  ===========  ===========  ===================  ==============

The func-mode hold miss at FF was on the new paths from the port's access registers into
the integrator. ``repair_timing -hold`` put one delay cell, ``hold13266``
(HB4xp67_ASAP7_75t_R), on them; every other cell and net carried the dont-touch flag
meanwhile. The stage does not apply the flow's ``DONT_USE_CELLS`` list, which bars the
``*xp*`` cells from the resizer, so the resizer picked that delay cell. The top's timing
ECO places HB1xp67 cells of the same family by name. It is left as is in this layout.

Routing
-------

404 nets had lost their wires or were new. Detailed routing took 31.7 minutes on 8
threads (most of it the router's passes over the whole top) and ended with 0 violations
after five passes::

   [INFO DRT-0199]   Number of violations = 951.
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 206.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.
   ECO1: against the start: 0 cells moved, 489 removed, 566 added

The 489 cells gone are the 152 of old logic and 337 fill cells; the 566 new ones are the
306 cells of the cones, the delay cell and 259 fill cells.

Against the start database, by the sign-off command's frozen check (run frozen-eco1):

===================  ======
Figure               Value
===================  ======
``cells_added``      307
``cells_removed``    152
``cells_resized``    0
``cells_moved``      0
``nets_rerouted``    660
===================  ======

The router rerouted 256 nets beside the 404 that the stage gave it. Ports, pins, pin
order, outline, placement and the clock tree are unchanged.

.. image:: eco1-1.png

The ECO's 307 cells (magenta) stand in the top strip above lane 3, beside the register
block and the skew loop.

What failed on the way
----------------------

* A fill window over the bounding box of all new cells took out 11,100 fill cells,
  because the cells start at the mean of their inputs, which lie across the top strip.
  The window is now centred on the changed registers.
* A setup repair with placement parasitics saw misses on unchanged paths (for example
  ``u_latency_buffer.u_read.underruns[14]``), buffered a net that they share with the new
  cells, and its buffer found no site (DPL-0036). Only the repair that the changed paths
  need runs now, and here that was hold alone.
* The shift-mode step first ran in func mode, because the top's ``config.mk`` exports
  ``SIGNOFF_MODE``, which overrides the environment. The mode is passed on make's command
  line now.
* The dont-touch flags that held the unchanged cells during the repair were written into
  the database (ODB-0370 in the route step). They are cleared before the write now.
* The incremental global route did not route nets that an earlier session had made:
  after detailed routing 307 nets had no wire. Each changed net is now made again under
  its name inside the incremental window (seen to give all of them guides in a test).
* The first ``make eco1`` in this checkout started release 1.1's timing ECO stage again,
  because the new checkout gave its inputs newer dates than its database. It was stopped
  before it wrote anything, and ``scripts/source_dates.py`` now gives unchanged sources
  the dates recorded with their content.
* The first sign-off run listed the 337 fill cells under ``[frozen] except`` too, and
  failed because the placement check leaves fill out. Only the 152 cells of logic are
  listed now (run frozen-eco1 passes).
