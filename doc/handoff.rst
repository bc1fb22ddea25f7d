Hand-off views
==============

Chip integration receives each level of Peregrine-FPI, the lane partition ``fpi_lane``
and the top ``peregrine_fpi``, as a set of views written from its routed layout. You
build the set with ``make handoff``. It lands in ``build/handoff/``, with one folder for
each level, and a check of the views against the layout runs at the end.

``make handoff`` writes the views of release 1.4: the top's from its layout after the
trunk balance stage (``make top-eco2-balance``), and the lane's from the base layout of
release 1.1, which no later release touches. The top's ports, pins, outline and timing
arcs keep release 1.1's names, so the views replace earlier releases' one for one.

Views
-----

============================  =======================================================
File                          Contents and source
============================  =======================================================
``NAME.gds``                  The flow's ``6_final.gds``. The top's GDS contains the
                              eight lanes, merged from the lane's own GDS, and twelve
                              ``fakeregfile_128x64`` cells.
``NAME.lef``                  Abstract with pins, obstructions and supply pins. The
                              lane's is the LEF that the top was built on
                              (``build/flow/fpi_lane/views``). The top's is written
                              from its routed database.
``NAME.v``                    Gate netlist after routing (``6_final.v``).
``NAME.spef``                 Parasitics of the final extraction (``6_final.spef``).
``NAME_MODE_CORNER.lib``      Timing model of mode ``func`` or ``shift`` at SS, TT or
                              FF.
``NAME_MODE_CORNER.sdc``      Constraints of that mode, written out as sign-off reads
                              them at that corner.
============================  =======================================================

ASAP7 has one set of extraction rules, so the single SPEF of a level serves every
corner. The SRAM has only a typical Liberty view (0.7 V, 25 C). The top's models of
every corner are written on it, so every figure on a path through an SRAM is an
estimate. The kit ships no layout for the SRAM, and its cells in the top's GDS are
empty.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, which
loads the cell libraries of one corner, the routed database and its SPEF, and the
level's constraints for the mode. With several corners loaded, every model would take
the slow clock-to-output. The constraints are read with ``WRITE_VIEWS=1``, which drops
the driving cell on the inputs, because the model writer would count it into every arc
and the parent would count it again. The top's model of a mode and corner is written on
the lane's model of the same mode and corner.

These models are separate from the lane views in ``build/flow/fpi_lane/views``, which
the top's own flow reads. Those views are of the ``func`` mode with ``scan_en`` left
free, so that one view serves the top's flow in both modes. The hand-off models hold
``scan_en`` as sign-off does: at 0 in ``func``, and free in ``shift``.

Constraints
~~~~~~~~~~~

Sign-off reads ``constraints/fpi_lane.sdc`` and ``constraints/peregrine_fpi.sdc`` with
``SIGNOFF_MODE`` set to ``func`` or ``shift``. These files take their port budgets from
the mean clock arrival at the registers, which is measured on the layout at each corner,
and the reference register that they choose can differ between corners. The hand-off
therefore holds one expanded SDC for each mode and corner, each written by
``write_sdc`` from a session that read the source as sign-off does.

Building the views
------------------

``make handoff`` runs ``scripts/handoff.sh``, which runs 24 sessions of
``scripts/write_handoff_views.tcl`` one after another on 2 threads (``HANDOFF_THREADS``),
then reads each of the 12 models back in a session of its own (``scripts/read_models.tcl``),
and fails unless every timed port of the model has an arc as OpenSTA reads it. It reads the lane's base layout,
or the variant that ``LANE_VARIANT`` names, and release 1.4's top. You can point it elsewhere with
make variables:

========================  =====================================================  ==================================
Variable                  Default                                                Contents
========================  =====================================================  ==================================
``HANDOFF``               ``build/handoff``                                      output folder, emptied first
``HANDOFF_LANE_RESULTS``  ``build/flow/fpi_lane/results/.../base``               lane ``6_final`` files
``HANDOFF_TOP_RESULTS``   ``build/flow/peregrine_fpi_eco2/results/.../balance``  top ``6_final`` files
``HANDOFF_LANE_VIEWS``    ``build/flow/fpi_lane/views``                          lane LEF that the top was built on
``HANDOFF_FLAT_REPORTS``  ``build/flat_timing_eco2``                             flat timing reports
========================  =====================================================  ==================================

The check needs the flat timing of the same layouts, which
``scripts/clock_figures.py --run`` writes and ``make signoff`` runs before the
hand-off (``FLAT_TOP_RUN=peregrine_fpi_eco2``, reports in ``build/flat_timing_eco2``).
Run ``$PYTHON_EXE scripts/view_check.py --handoff build/handoff --flat
build/flat_timing_eco2`` to repeat the check alone. Release 1.3's views come from
``make handoff HANDOFF_TOP_RESULTS=build/flow/peregrine_fpi/results/asap7/peregrine_fpi/eco1
HANDOFF_FLAT_REPORTS=build/flat_timing_eco1`` after ``make eco1`` and that layout's flat
timing (``FLAT_TOP_RUN=peregrine_fpi_eco1``), and release 1.1's with ``.../eco`` and
``build/flat_timing`` after the base top's.

Check against the layout
------------------------

``scripts/view_check.py`` fails on any of the items below, and on a file that is
missing, empty or cannot be read.

======================  ==========================================================
Check                   Fails when
======================  ==========================================================
Pins                    A rectangle of a LEF pin has no pin shape of the same layer
                        and place in the level's GDS (datatype 251 of the KLayout
                        layer map of ASAP7), a pin's label in the GDS is missing or
                        names another pin, a GDS pin shape is in no LEF pin, or the
                        outline differs from the LEF size.
Merged GDS              The top's GDS does not place 8 lanes and 12 SRAM cells, or
                        a cell of the lane's tree differs from the lane's own GDS.
Arcs                    A port that reaches a register, or is driven by one, has no
                        timing arc in a model. Supplies, clocks, ports that case
                        analysis holds constant, and unread inputs are left out.
                        Also when an arc that the model step measured
                        (``check/NAME.arcs``: an input's setup or hold, a point of
                        an output's delay or transition table) is missing from the
                        model, differs by more than 0.01 ps from the model
                        writer's own arc on the same port, or when no measured
                        input or output arc could be compared.
Timing                  A figure is missing, or the flat timing read other netlists
                        or SPEF than the hand-off holds.
======================  ==========================================================

The timing check times the top on the lane models at SS and FF in both modes, with the
same SPEF and constraints as the flat timing of the routed hierarchy, and prints worst
setup and hold over every path and across the lane boundaries from both, with their
differences. It sets no bound on the differences. A flat worst path that lies inside
one lane is marked, because the lane models contain no such path.

Speed grade 1228
----------------

``make handoff-1228`` writes the same views of speed grade 1228 (``fpi_lane_1228`` and
``peregrine_fpi_1228``) into ``build/handoff-1228/``, with the same file names, the same
24 sessions and read-backs, and the same check. It runs ``scripts/handoff.sh`` with
``HANDOFF_GRADE=1228`` and ``HANDOFF_PERIOD_PS=813.802``, which ``make handoff`` leaves
unset.

==============================  ===================================================  ==================================
Variable                        Default                                              Contents
==============================  ===================================================  ==================================
``HANDOFF_1228``                ``build/handoff-1228``                               output folder, emptied first
``HANDOFF_1228_LANE_RESULTS``   ``build/flow/fpi_lane_1228/results/.../base``        lane ``6_final`` files
``HANDOFF_1228_TOP_RESULTS``    ``build/flow/peregrine_fpi_1228/results/.../eco``    top ``6_final`` files
``HANDOFF_1228_LANE_VIEWS``     ``build/flow/fpi_lane_1228/views``                   lane LEF that the top was built on
``HANDOFF_1228_FLAT_REPORTS``   ``build/flat_timing_1228``                           flat timing reports
==============================  ===================================================  ==================================

By default the top's views come from the layout of the grade's timing ECO stage. Until
that layout exists, write them from the routed top of the grade's flow::

   make handoff-1228 HANDOFF_1228_TOP_RESULTS=build/flow/peregrine_fpi_1228/results/asap7/peregrine_fpi/base

The flat timing reports must be of the same layouts, or the timing check fails. ``make
signoff-1228`` writes ``build/flat_timing_1228`` from the grade's sign-off runs, whose top
is the ECO stage's layout, before it writes the views. Views of the flow's routed top
need flat timing of that layout, named by ``HANDOFF_1228_FLAT_REPORTS``.

The constraints are the release's files, and they fall back to the release's core period
when ``CORE_PERIOD_PS`` is unset. A timing model does not state the period it was written
at, so the script makes sure of it in two places:

* Every session reads its level's constraints through ``check/LEVEL_constraints.sdc``,
  which sets ``CORE_PERIOD_PS`` to 813.802, sources the constraints and stops the
  session unless ``clk_core``, ``clk_half`` and ``clk_quarter`` (where the level has
  them) read 813.802, 1,627.604 and 3,255.208 ps in ``func`` mode and 5,000 ps in
  ``shift``. Each session's log must hold the line that the check prints
  (``handoff_period:``), or the script stops.
* The script also stops unless every constraint view creates ``clk_core`` with
  813.802 ps in ``func`` and 5,000 ps in ``shift``.

Known limits
------------

* ``write_timing_model`` writes setup, hold and clock-to-output arcs only against clocks
  defined on ports. In the top's ``func`` models, the ports timed against ``clk_half``
  or ``clk_quarter``, which the SDC creates on the dividers' output cells, get none:
  ``dac_skew_err`` (16), the scan inputs whose chain starts at a half or quarter
  register (19) and the scan outputs whose chain ends at one (10). The model step adds
  their arcs against ``clk_core``, the port clock that those clocks are divided from
  (``scripts/generated_clock_arcs.tcl``), in the same session, without uncertainty,
  reconvergence pessimism or derates, as the model writer does:

  - an input's setup and hold: its data delay to every endpoint of its fan-out, the
    capture register's setup or hold time and the capture clock's delay from
    ``clk_core``, divider included;
  - an output's delay and transition tables, built as the model writer builds its own:
    the latest arrival at the port from the clock edge, less the port driver's delay
    at the port's model capacitance (its load without the external load of the
    constraints), plus the driver's delay at each load point of the driver's own
    table, both taken from the kit Liberty at the transition on the driver's input;
    the transitions are the driver's at the same points.

  The same measurement on a sample of the ports that have the model writer's own arcs
  (up to 48 inputs and 48 outputs a model) is written to ``check/NAME.arcs``, and the
  arcs check fails where the two differ by more than 0.01 ps (handoff-5: within
  0.001 ps on 176 to 180 setup and hold values and 952 to 1,316 table points a model).
  An added arc is against every ``clk_core`` edge, although the port's register takes
  every second or fourth: a parent that reads it is conservative in setup and exact in
  hold, and sees an output change after every ``clk_core`` edge.
* A model arc holds one delay for each transition, and the parent uses it for both setup
  and hold. The models are also written at zero input slew, and their check arcs are
  scalar. Timing of the top on the lane models is therefore optimistic against flat
  timing on paths that enter or leave a lane.
* The flat timing script runs on netlists alone, so its mean clock arrival counts the
  lanes' registers as well. The top's session on the lane models counts the top's own
  registers, as the top's sign-off does, and port paths at the top differ by that.
* The top's GDS carries the shapes of every cell that it shares with the lane's GDS
  twice, because the flow reads the lane's GDS into a layout that already holds cells of
  the same names.
