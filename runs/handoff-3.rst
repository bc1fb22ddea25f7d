handoff-3: the top's func models get the arcs of the inputs timed on the divided clocks
=======================================================================================

``make handoff HANDOFF_THREADS=4`` on the working tree that follows commit 0e4bce1 (the
change of this record: ``scripts/generated_clock_arcs.tcl``, and the arcs check in
``scripts/view_check.py``), from the same layouts as handoff-2: lane-route-5's layout
and views and top-eco-2's ECO layout, the ones that top-signoff-7 signed off, with
flat-6's reports for the comparison. About 14 minutes.

Cause. ``write_timing_model`` writes arcs only against clocks defined on ports. In
``func`` mode the top times ``dac_skew_err`` (16 inputs), 19 ``scan_in`` inputs and 10
``scan_out`` outputs on ``clk_half`` or ``clk_quarter``, which the SDC creates on the
dividers' output cells, so handoff-2's ``func`` models had no arc on those 45 ports.

Fix. After ``write_timing_model``, the model session measures each timed input that has
no arc: the data delay from the port to every endpoint of its fan-out, the capture
register's setup or hold time and the capture clock's delay from ``clk_core``, divider
included, for a rising and a falling input, without uncertainty, reconvergence
pessimism or derates; it adds ``setup_rising`` and ``hold_rising`` arcs against
``clk_core`` to the model. The same measurement is made on a sample of the inputs that
have the model writer's own arcs (every n-th, at most 48 a model), written to
``check/NAME.arcs``, and ``view_check.py`` fails where the two differ by more than
0.01 ps.

Two faults were found on the way, each by the comparison:

* With the SDC's derates left in, the measured arcs read 25 to 37 ps more setup and
  hold than the model writer's: it writes its arcs without them. The step now clears
  the derates first.
* The first full run of the step (the same layouts) failed the comparison on the lane's
  ``rst_half_n``, by +887.78 ps of setup, one core period::

     FAIL fpi_lane_func_SS: a measured arc differs from the model's own by +887.78 ps (rst_half_n setup_rise), over 0.01 ps

  ``rst_half_n`` has its input delay on ``clk_core`` and its registers on ``clk_half``.
  The path end's data arrival holds the launching edge's offset in the check, and the
  path's start does not; the data delay is now the difference of the path's own
  arrivals. The top's 19 added ``scan_in`` arcs had the same error in that run, for the
  same reason (input delay on ``clk_core``, registers on ``clk_half``).

The check on a bad input: a copy of the top's ``func`` SS model with one of the model
writer's values moved by 0.05 ps::

   FAIL peregrine_fpi_func_SS: a measured arc differs from the model's own by -0.05 ps (ctrl_wdata[6] hold_rise), over 0.01 ps

Result (the tool's own lines)::

   view_check: fpi_lane: 219 LEF pins with 257 rectangles, 257 matched in the GDS, 0 GDS pin shapes in no LEF pin
   view_check: peregrine_fpi: 556 LEF pins with 738 rectangles, 738 matched in the GDS, 0 GDS pin shapes in no LEF pin
   FAIL peregrine_fpi_func_SS: 10 timed ports have no arc in the model: scan_out (10)
   FAIL peregrine_fpi_func_TT: 10 timed ports have no arc in the model: scan_out (10)
   FAIL peregrine_fpi_func_FF: 10 timed ports have no arc in the model: scan_out (10)
   view_check: fpi_lane_func_SS: 180 measured setup and hold values against the model's own, largest difference -0.00 ps (coef_data[10] setup_fall); arcs added for 0 inputs
   view_check: peregrine_fpi_func_SS: 180 measured setup and hold values against the model's own, largest difference +0.00 ps (ctrl_wdata[6] setup_rise); arcs added for 35 inputs
   view_check: peregrine_fpi_shift_SS: 176 measured setup and hold values against the model's own, largest difference +0.00 ps (pcs_data[35] setup_fall); arcs added for 0 inputs
   (the other corners alike: every difference under 0.001 ps)
   view_check: largest difference in setup WNS: -3.5 ps (func FF)
   view_check: largest difference in hold WNS: +9.7 ps (shift FF)
   view_check: FAIL (3 failures)

The measured arcs equal the model writer's within 0.001 ps on 180 values in each of
the lane's and the top's models, over ``clk_core``, ``clk_half``, ``clk_pcs`` and
``clk_ctrl``. The top's ``func`` models now have arcs on 35 of the 45 ports; an added
``dac_skew_err[0]`` arc at SS is −320.5 ps of setup and +365.4 ps of hold against
``clk_core`` (the ``shift`` model's own arc on the same port, captured on ``clk_core``:
−319.2 and +363.7 ps).

Left open: the 10 ``scan_out`` outputs whose ``func``-mode chains end on a divided
clock. The model writer's output tables (delay and transition against the load) were
not reproduced by measurement at the port: with the port's wire in the path, the
measured delays differed by up to 60 ps from its own tables at small loads, so no
output arc is written, and the arcs check fails on them (``signoff/pending``, 'tool:').
A second try, on ``scan_out[9]`` in the ``shift`` SS model (launched on ``clk_core``),
took the arrival at the output buffer's input without derates (717.6 ps rising) and
the kit Liberty's BUFx2 tables at that input's slew: the transitions equal the model
writer's at all seven loads, but its delays are a constant 19.9 ps (rising) and 16.0 ps
(falling) above that sum, an offset that neither the port wire (15.2 and 14.8 ps) nor the
buffer's delay at zero load explains. Without a rule that reproduces the writer's own
tables, no output arc is added.
The timing against flat timing is the same as in handoff-2, since the top's timing
sessions do not read the top's models.
