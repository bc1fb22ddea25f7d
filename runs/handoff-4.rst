handoff-4: hand-off views of release 1.0's layouts with the model step of handoff-3
====================================================================================

``make handoff HANDOFF_THREADS=2`` at commit 0baf26b, pointed at the layouts, lane
views and flat timing reports that run release-1.0 built from a clean checkout of
0e4bce1 (``HANDOFF_LANE_RESULTS``, ``HANDOFF_TOP_RESULTS``, ``HANDOFF_LANE_VIEWS`` and
``HANDOFF_FLAT_REPORTS`` set to that build), into a folder of its own, while that
build's release runs of the sign-off command went on. About 16 minutes.

The views are those of release-1.0's own hand-off step with the measured input arcs
of handoff-3 added to the top's ``func`` models. The check (the tool's own lines)::

   FAIL peregrine_fpi_func_SS: 10 timed ports have no arc in the model: scan_out (10)
   FAIL peregrine_fpi_func_TT: 10 timed ports have no arc in the model: scan_out (10)
   FAIL peregrine_fpi_func_FF: 10 timed ports have no arc in the model: scan_out (10)
   view_check: fpi_lane_func_SS: 180 measured setup and hold values against the model's own, largest difference -0.00 ps (trim_coef[6] setup_fall); arcs added for 0 inputs
   view_check: peregrine_fpi_func_SS: 180 measured setup and hold values against the model's own, largest difference +0.00 ps (pcs_data[178] setup_rise); arcs added for 35 inputs
   view_check: peregrine_fpi_shift_FF: 176 measured setup and hold values against the model's own, largest difference +0.00 ps (pcs_data[139] setup_rise); arcs added for 0 inputs
   (every other model alike: no difference of 0.001 ps or more)
   view_check: largest difference in setup WNS: -3.3 ps (func FF)
   view_check: largest difference in hold WNS: +14.8 ps (func SS)
   view_check: FAIL (3 failures)

LEF pins against GDS and the merged GDS pass as in release-1.0. The 10 ``scan_out``
outputs of the top's ``func`` models are the only item left, as in handoff-3.
