handoff-5: output arcs for the scan outputs on the divided clocks
=================================================================

``make handoff HANDOFF_THREADS=4`` at commit 93a3dfb, pointed at the layouts, lane
views and flat timing reports of run release-1.0 (``HANDOFF_LANE_RESULTS``,
``HANDOFF_TOP_RESULTS``, ``HANDOFF_LANE_VIEWS`` and ``HANDOFF_FLAT_REPORTS`` set to
that build, a clean checkout of 0e4bce1), into a folder of its own. 11 minutes.

What was open
-------------

After handoff-4, the top's ``func`` models at SS, TT and FF had no arc on the 10
``scan_out`` ports whose chains end at a ``clk_half`` or ``clk_quarter`` register
(``scan_out[0]``, 4, 8, 12, 16, 20, 24, 28, 32 and 33). OpenSTA's
``write_timing_model`` writes arcs only against clocks defined on ports, and those two
clocks are created on the dividers' output cells. handoff-3 had found the writer's
output tables to be the port driver's kit table at the driver's input transition,
offset by a constant that it could not explain (19.9 ps rising and 16.0 ps falling on
``scan_out[9]``, shift SS, on top-eco-2's layout).

The cause of the offset
-----------------------

The offset is the driver's delay at the model's own capacitance of the port, not at the
driver's real load. On release-1.0's layout, ``scan_out[9]`` in the ``func`` SS session
(launched on ``clk_core``, so the writer gives it an arc) reads::

   arrival at the port      772.085 ps rising, 755.033 ps falling (5 fF external load)
   driver                   output1311 (BUFx2_ASAP7_75t_L), input transition 83.878 / 69.325 ps
   model capacitance        1.6218 fF (the driver's load without the 5 fF of set_load)

With ``d(s, C)`` the kit table's delay at input transition ``s`` and load ``C``, every
point of the writer's table is ``arrival - d(s, 1.6218) + d(s, load)``; at the seven load
points the difference to the writer's own values is at most 0.0001 ps, rising and
falling, and the transitions equal the kit's transition table at ``(s, load)``.

The change
----------

``scripts/generated_clock_arcs.tcl`` builds an output's arc in this way for each clock
edge that launches paths to it: the latest arrival at the port from the edge, less the
driver's delay at the port's model capacitance, plus the driver's delay at each load
point of the driver's own table, from the kit Liberty of the session, interpolated as
OpenSTA interpolates; the transition table is the driver's at the same points. A
generated clock's arc is written against its master port, ``clk_core``. The same
measurement on up to 48 outputs a model that carry the writer's own arcs goes into
``check/NAME.arcs`` beside the inputs' rows, and ``scripts/view_check.py`` compares
every table point. ``scripts/read_models.tcl`` then reads each model back in OpenSTA
and fails unless every timed port of the model has an arc there.

Result
------

The tool's own lines::

   handoff_views: measured the arcs of 134 ports, added those of 35 inputs and 10 outputs to the model, table .../peregrine_fpi_func_SS.arcs
   read_models: PASS peregrine_fpi_func_SS.lib: 885 arc sets, each of the 533 timed ports has an arc
   read_models: PASS peregrine_fpi_shift_SS.lib: 892 arc sets, each of the 534 timed ports has an arc
   read_models: PASS fpi_lane_func_SS.lib: 396 arc sets, each of the 213 timed ports has an arc
   (all 12 models pass)
   view_check: peregrine_fpi_func_SS: 556 pins, ports {'clock': 3, 'constant': 2, 'supply': 2, 'timed': 533, 'unread': 16}, 0 timed without an arc
   view_check: peregrine_fpi_func_SS: 180 measured setup and hold values against the model's own, largest difference +0.000 ps (pcs_data[178] setup_rise); 1232 output table points, largest difference +0.000 ps (dac_data[9] rising_edge.cell_rise.6); arcs added for 35 inputs and 10 outputs
   view_check: peregrine_fpi_shift_SS: 176 measured setup and hold values against the model's own, largest difference -0.001 ps (pcs_data[171] setup_rise); 1316 output table points, largest difference -0.000 ps (scan_out[17] rising_edge.cell_rise.5); arcs added for 0 inputs and 0 outputs
   view_check: fpi_lane_func_SS: 180 measured setup and hold values against the model's own, largest difference -0.000 ps (trim_coef[6] setup_fall); 952 output table points, largest difference -0.000 ps (scan_out[2] rising_edge.cell_fall.6); arcs added for 0 inputs and 0 outputs
   (TT and FF alike: no difference of 0.001 ps or more in a table point)
   view_check: largest difference in setup WNS: -3.3 ps (func FF)
   view_check: largest difference in hold WNS: +14.8 ps (func SS)
   view_check: PASS

The added ``scan_out[0]`` arc at ``func`` SS reads 836.8 ps rising at 5.76 fF, against
``clk_core``. LEF pins against GDS, the merged GDS and the timing on the lane's models
against flat timing are as in handoff-4 and release-1.0. The hand-off check passes for
the first time; the ``handoff`` row of ``signoff/pending`` is removed.

Each new check seen to fail
---------------------------

* The table comparison, on a copy of these views with one point of the writer's own
  ``scan_out[17]`` rising-delay table in ``peregrine_fpi_shift_SS.lib`` raised by
  0.05 ps::

     FAIL peregrine_fpi_shift_SS: a measured output arc differs from the model's own by -0.05 ps (scan_out[17] rising_edge.cell_rise.3), over 0.01 ps
     view_check: FAIL (1 failures)

* The read-back, on handoff-4's ``peregrine_fpi_func_SS.lib`` with this run's port list::

     read_models: FAIL 10 of 533 timed ports have no arc in .../peregrine_fpi_func_SS.lib as OpenSTA reads it: {scan_out[33]} {scan_out[32]} {scan_out[28]} {scan_out[24]} {scan_out[20]} {scan_out[16]} {scan_out[12]} {scan_out[8]} {scan_out[4]} {scan_out[0]}

Limits
------

The rule reproduces the writer for a port driven by a kit cell with one arc into its
output, as every output port of both levels is (its port buffer); the step stops on any
other driver. An output with the writer's arcs that is also launched on a divided clock
would stop the step as well; none is. The comparison covers the writer's arcs on port
clocks; the added arcs on ``clk_core`` for the divided clocks rest on the same rule and
the generated clocks' propagated latency, and no parent session on the top's models
was run here.
