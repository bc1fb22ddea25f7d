handoff-1: hand-off views of lane-route-5 and top-route-4, checked against the layout
=====================================================================================

``make handoff`` with the top's results taken from top-route-4's base layout
(``HANDOFF_TOP_RESULTS``; the default is now the ECO stage's), commit 854945d, 24
sessions of one corner each at 2 threads (about 16 min). ``scripts/view_check.py``
compared the views with the layout and with flat-4::

   view_check: fpi_lane: 219 LEF pins with 257 rectangles, 257 matched in the GDS, 0 GDS pin shapes in no LEF pin
   view_check: peregrine_fpi: 556 LEF pins with 738 rectangles, 738 matched in the GDS, 0 GDS pin shapes in no LEF pin
   view_check: peregrine_fpi.gds places 8 fpi_lane and 12 fakeregfile_128x64; 140 of the lane's 140 cells match its own GDS
   FAIL peregrine_fpi_func_SS: 45 timed ports have no arc in the model: dac_skew_err (16), scan_in (19), scan_out (10)
   (the same at TT and FF; the lane's six models and the top's shift models have an arc on every timed port)
   view_check: largest difference in setup WNS: -0.7 ps (func FF)
   view_check: largest difference in hold WNS: +8.6 ps (func SS)
   view_check: largest difference in setup across lane boundaries: +30.5 ps (func SS)
   view_check: largest difference in hold across lane boundaries: +17.4 ps (func SS)
   view_check: FAIL (3 failures)

The differences are the top timed on the lanes' models less flat timing of the routed
hierarchy; positive means the models show more slack. At the lane boundaries the models
read up to 30.5 ps of setup and 17.4 ps of hold more than flat timing: each arc of a
model holds one delay per transition for both checks, at zero input slew. The three
failures are the top's func models: OpenSTA's ``write_timing_model`` writes arcs only
against clocks defined on ports, and ``dac_skew_err`` and 29 scan ports are timed on
``clk_half`` and ``clk_quarter``, which are generated on internal pins. This stays in
``signoff/pending`` (row ``handoff``). The hand-off of the ECO stage's layout has not
been built.
