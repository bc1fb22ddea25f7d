lane-views-1: the lane's views depend on the latency query
==========================================================

The lane's views were written again at commit 3b62486 from the lane's routed layout of
release 1.1's clean build (record release-1.1), which releases 1.1 and 1.2 use. Each
write used the ``lane-views`` recipe of ``flow/flow.mk`` with its environment copied
unchanged, one ``openroad`` session for each view, into a folder of its own::

   env LANE_VARIANT=base FLOW_HOME=/opt/orfs/flow WRITE_VIEWS=1 SIGNOFF_MODE=func FLOW_SCAN_FREE=1 \
     VIEW_CORNER=SS VIEW_ODB=.../base/6_final.odb VIEW_SDC=constraints/fpi_lane.sdc \
     VIEW_CLOCK_TREE_BUILT=1 VIEW_SPEF=.../base/6_final.spef VIEW_LIB=OUT/fpi_lane_slow.lib \
     VIEW_LATENCY=OUT/fpi_lane_slow.latency VIEW_LEF=OUT/fpi_lane.lef \
     openroad -no_init -no_splash -exit flow/scripts/write_views.tcl

A write "without the query" leaves ``VIEW_LATENCY`` out, so that ``write_views.tcl``
skips its ``mean_clock_arrival`` loop and goes straight to ``set_clock_latency -source
0`` and ``write_timing_model``. The fast view (``VIEW_CORNER=FF``) was written both ways
as well. Each session took 34 to 54 s.

Repeated writes
---------------

The write with the query gave the build's own view again. The slow view differs from the
build's in the order of ``scan_en``'s four timing groups alone. The build's file lists
``clk_half`` hold and setup ahead of ``clk_core`` hold and setup, and every write here
lists ``clk_core`` first. The eight values are equal, and so are the LEF, the latencies
(136.7 and 158.7 ps at SS, 92.4 and 102.2 ps at FF) and the fast view, byte for byte. A
line diff of the two slow views shows ``related_pin`` lines that changed (``clk_core``
for ``clk_half``), which record release-1.2 read as other related pins.

=========================================  ==========================================
Write of the slow view                     Result
=========================================  ==========================================
with the query (1 session)                 the build's own view, apart from the order
                                           of ``scan_en``'s groups
with a delay calculation in the query's    equal byte for byte to the write with the
place, or the SPEF read first (6 sessions  query
of the probes below)
without the query (5 sessions, with and    34 of 400 timing groups differ from the
without the probes below)                  build's own, and equal to each other
=========================================  ==========================================

The 34 groups are the clock-to-output arcs of every output port: ``br_out[15:0]``,
``dac_out[13:0]`` and ``scan_out[3:0]``. Each has a rise and a fall table, so 68 arcs
differ, and every input arc is equal. Without the query every point of these tables is
lower, by 7.5 to 19.6 ps at SS and by 4.2 to 8.5 ps at FF (476 points each), and the
transition tables are equal. ``br_out[15]``, the lane's critical port, reads 237.7 ps
with the query and 225.8 ps without (``cell_rise``, first table entry, 1.44 fF).

Which view is right
-------------------

The lane's own paths were timed on the same layout, SPEF, libraries and SDC at SS, with
``set_load 1.44`` on the output ports (the first entry of the tables) and
``report_checks -path_delay max -rise_to PORT`` and ``-fall_to PORT``. With the query,
all 68 arcs lie within 4.4 ps of the layout's arrival. That remainder was not analysed.
The writer builds its tables from the port driver's kit table (run handoff-5). Without
the query, every arc is 10.2 to 20.4 ps below the layout's arrival. The hand-off's own
lane models, written by ``scripts/write_handoff_views.tcl`` (SPEF read before the SDC,
no query), are equal to the views with the query in all 396 groups that both carry, at
SS and FF. They lack only ``scan_en``'s four, because the hand-off holds ``scan_en`` at
0 in ``func`` mode.

First table entry in ps, at SS:

===============  ========  ============  ==========  =======  ============  ==========  =======
Port             Clock     Rise, layout  With query  Without  Fall, layout  With query  Without
===============  ========  ============  ==========  =======  ============  ==========  =======
``scan_out[3]``  clk_core         323.6       325.5    307.6         328.2       327.3    312.0
``scan_out[2]``  clk_core         376.7       377.8    358.2         362.4       362.2    344.7
``scan_out[1]``  clk_core         350.8       352.6    333.4         339.2       339.5    322.5
``scan_out[0]``  clk_half         407.5       406.3    387.0         395.7       393.0    375.9
``br_out[15]``   clk_core         237.5       237.7    225.8         232.9       232.0    221.6
``br_out[14]``   clk_core         235.3       232.1    223.7         231.2       227.4    219.9
``br_out[13]``   clk_core         229.4       229.9    218.0         227.6       226.8    216.4
``br_out[12]``   clk_core         231.9       228.8    220.5         229.6       225.9    218.4
``br_out[11]``   clk_core         241.0       241.0    229.1         236.8       235.6    225.1
``br_out[10]``   clk_core         235.2       231.9    223.5         230.9       227.0    219.5
``br_out[9]``    clk_core         233.6       233.8    221.9         231.8       230.7    220.2
``br_out[8]``    clk_core         238.3       238.3    226.4         234.2       232.9    222.5
``br_out[7]``    clk_core         240.9       240.9    229.0         236.7       235.4    225.1
``br_out[6]``    clk_core         240.8       240.4    228.4         236.2       234.6    224.1
``br_out[5]``    clk_core         241.7       241.4    229.5         237.4       235.9    225.5
``br_out[4]``    clk_core         243.7       239.9    231.5         238.9       234.5    227.0
``br_out[3]``    clk_core         239.1       238.8    226.9         235.1       233.6    223.2
``br_out[2]``    clk_core         243.7       242.9    231.0         239.1       237.1    226.7
``br_out[1]``    clk_core         240.9       237.3    228.9         235.8       231.6    224.1
``br_out[0]``    clk_core         243.8       240.0    231.6         239.5       235.2    227.6
``dac_out[13]``  clk_core         205.7       203.7    195.3         207.1       204.3    196.7
``dac_out[12]``  clk_core         218.1       219.0    207.1         217.2       216.8    206.4
``dac_out[11]``  clk_core         217.8       218.9    207.1         217.1       216.8    206.4
``dac_out[10]``  clk_core         218.4       219.3    207.5         217.7       217.3    206.9
``dac_out[9]``   clk_core         214.7       212.4    204.1         212.8       209.8    202.4
``dac_out[8]``   clk_core         217.2       218.4    206.5         216.5       216.3    205.9
``dac_out[7]``   clk_core         221.4       222.1    210.1         220.6       219.9    209.4
``dac_out[6]``   clk_core         218.2       219.2    207.3         217.5       217.1    206.6
``dac_out[5]``   clk_core         219.3       220.4    208.6         218.7       218.4    208.0
``dac_out[4]``   clk_core         210.4       208.5    200.1         208.9       206.1    198.6
``dac_out[3]``   clk_core         218.8       216.2    207.9         217.6       214.3    206.8
``dac_out[2]``   clk_core         218.4       219.2    207.3         217.7       217.1    206.7
``dac_out[1]``   clk_core         214.4       212.2    203.9         213.5       210.6    203.1
``dac_out[0]``   clk_core         218.7       219.8    208.0         216.8       216.5    206.1
===============  ========  ============  ==========  =======  ============  ==========  =======

The views with the query are right, and so is the build's own. A view written without
the query is fast on every output, which is optimistic for the top's setup at SS and
pessimistic for its hold at FF.

The views check
---------------

``make handoff`` does not read the flow's lane views. It writes models of its own and
checks each one against arcs that ``scripts/generated_clock_arcs.tcl`` measures in the
same session, so a wrong flow view can only reach ``scripts/view_check.py`` when it is
put in the hand-off's place by hand. That was done here, in two copies of the
hand-off folder of this build (release 1.2, lane of release 1.1, top of ECO 1). In each
copy, ``fpi_lane/fpi_lane_func_SS.lib`` was replaced by a slow view of this run. The
top's ``func`` SS session was then run again on it with ``write_handoff_views.tcl``
(``HANDOFF_ROLE=timing``), and the check was run on the copy against the flat timing
reports of ECO 1::

   python3 scripts/view_check.py --handoff COPY --flat .../flat_timing_eco1 --checks arcs,timing

Without the query::

   FAIL fpi_lane_func_SS: a measured output arc differs from the model's own by +19.60 ps (scan_out[2] rising_edge.cell_rise.6), over 0.01 ps
   view_check: fpi_lane_func_SS: 180 measured setup and hold values against the model's own, largest difference -0.000 ps (trim_coef[6] setup_fall); 952 output table points, largest difference +19.604 ps (scan_out[2] rising_edge.cell_rise.6); arcs added for 0 inputs and 0 outputs
   func  SS     hold WNS                            20.9      28.4          7.5
   func  SS     hold across lane boundaries         20.9      28.4          7.5
   view_check: FAIL (1 failures)

With the query, and on the build's own hand-off folder unchanged::

   view_check: fpi_lane_func_SS: 180 measured setup and hold values against the model's own, largest difference -0.000 ps (trim_coef[6] setup_fall); 952 output table points, largest difference -0.000 ps (scan_out[2] rising_edge.cell_fall.6); arcs added for 0 inputs and 0 outputs
   func  SS     hold WNS                            20.9      35.6         14.7
   func  SS     hold across lane boundaries         20.9      35.6         14.7
   view_check: PASS

The arcs check finds the wrong view. It names only the largest difference of each
model, here on ``scan_out[2]``. ``br_out[15]`` is among the 952 compared table points
but is not named. The timing check cannot tell the two views apart, because it sets no
bound on the difference to flat timing. With the wrong view, the top's ``func`` SS hold
slack falls from 35.6 to 28.4 ps, on the same path from ``u_lane_6/dac_out[13]``, and
so comes nearer to the flat figure of 20.9 ps. Timing on the lane models is optimistic
against flat timing on paths that leave a lane (``doc/handoff.rst``, Known limits), and
the faster clock-to-output of the wrong view offsets part of that. Setup across the lane
boundaries stays at 40.6 ps with either view.

Cause
-----

What the view needs from the query is the complete delay calculation that it starts
after ``read_spef``. A delay calculation alone in its place gives the same view. Each
view below was written without the query, in the recipe's environment, from a copy of
``write_views.tcl`` with a probe in the query's place:

======================================================  ================================
Slow view written                                       Against the view with the query
======================================================  ================================
no probe                                                34 groups differ
``sta::worst_slack_cmd max`` (the query's first step)   equal
``sta::find_delays`` (delay calculation alone)          equal
no probe, SPEF read before the SDC                      equal
no probe, no ``set_clock_latency -source 0``            34 groups differ
``worst_slack_cmd``, no ``set_clock_latency``           equal
======================================================  ================================

``write_views.tcl`` reads the SDC before the SPEF. The SDC's ``at_mean_arrival`` runs a
full timing update while it is read, so the graph is first timed without parasitics.
When no delay calculation follows ``read_spef``, the first one runs inside
``write_timing_model``. The session was probed after the writer returned. It then
reports each output port's net without its wire: ``report_net br_out[15]`` gives
``Wire capacitance: 0.000`` and ``Total capacitance: 5.000`` (0.092 and 5.092 when
``sta::find_delays`` ran first). The wire delay to the port is 0.00 ps against 0.49 ps.
``report_parasitic_annotation`` still counts the same 57 unannotated drivers. The clock
tree and the register stages of these paths report the same delays in both sessions.

What was not established is how, inside ``write_timing_model``, the loss of the port
nets' parasitics turns into 7.5 to 19.6 ps on the arcs. That is far more than the wire
itself, and the OpenSTA sources are not on this machine. The sign-off command's help
warns that a load set after the SPEF is timed wrongly until the SPEF is read again.
Whether the model writer meets the same fault was not shown.

Not checked
-----------

* The layout comparison was made at SS and at the first table entry only. At FF the
  views were compared with each other and with the hand-off's FF model, not with
  the layout.
* The typical view was not written again.
* The top was not built on a view written without the query. The views check was run
  with the arcs and timing checks only (``--checks arcs,timing``), because the LEF and
  GDS checks do not read the timing views. Only the ``func`` SS model was replaced.
* ``flow/flow.mk`` still says, in its comment on the lane views, that two writes gave
  some inputs' arcs another related pin. The base flow stays as it is, so that
  release 1.1's views and top are not rebuilt, and the comment stands until the flow
  next changes.
