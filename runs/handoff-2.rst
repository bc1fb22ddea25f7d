handoff-2: hand-off views of lane-route-5 and top-route-5 after its ECO at 14 ps
================================================================================

``make handoff`` at commit 60fc066 (2 threads, about 18 minutes on a shared machine),
from lane-route-5's layout and views and top-route-5's ECO layout (the ``eco`` variant
that top-signoff-7 judges), with flat-6's reports for the comparison. Every view of
``doc/handoff.rst`` was written into ``build/handoff/``.

Pins of each LEF against its GDS::

   view_check: fpi_lane: 219 LEF pins with 257 rectangles, 257 matched in the GDS, 0 GDS pin shapes in no LEF pin
   view_check: peregrine_fpi: 556 LEF pins with 738 rectangles, 738 matched in the GDS, 0 GDS pin shapes in no LEF pin

The top timed on the lane's models against flat timing of the routed hierarchy (ps)::

   mode  corner figure                           flat     views   views - flat
   func  SS     setup WNS                        46.9      46.9      0.0
   func  SS     hold WNS                         23.4      25.6      2.2
   func  SS     setup across lane boundaries     54.5      89.2     34.7
   func  SS     hold across lane boundaries      23.4      40.7     17.3
   func  FF     setup WNS                       217.0     213.5     -3.5
   func  FF     hold WNS                          5.3      11.5      6.2  flat worst path inside u_lane_0
   shift SS     hold WNS                          6.1      13.7      7.6
   shift FF     hold WNS                          5.3      15.0      9.7  flat worst path inside u_lane_0
   view_check: largest difference in setup WNS: -3.5 ps (func FF)
   view_check: largest difference in hold WNS: +9.7 ps (shift FF)

The worst paths match within 3.5 ps in setup; in hold the models read up to 9.7 ps
more, where flat timing's worst path lies inside a lane, which the models leave out.
Across the lane boundaries the models read up to 34.7 ps more setup and 17.3 ps more
hold (func SS); as in handoff-1, the lane's models time its boundary paths against
the lane's mean flop latency, not each flop's own arrival.

The check fails, as in handoff-1, on the top's func-mode models::

   FAIL peregrine_fpi_func_SS: 45 timed ports have no arc in the model: dac_skew_err (16), scan_in (19), scan_out (10)
   (the same at TT and FF)
   view_check: FAIL (3 failures)

OpenSTA's ``write_timing_model`` writes arcs only against clocks defined on ports; these
45 ports are timed on the divided clocks, which are generated inside the block. The item stays in ``signoff/pending`` with 'tool:'. Every other model,
all six of the lane's and the top's shift-mode models, has an arc on every timed port.
