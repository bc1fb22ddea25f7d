Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) in func
mode with 5% OCV and the specification's uncertainty, with ideal clocks before the
clock tree and wire estimates from placement. Hold is the worst hold slack at FF.
Overflow and DRC count are for routed runs and are empty until a run is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `lane-synthesis-1 <lane-synthesis-1.rst>`_
     - fpi_lane
     - a25428e
     - synthesis, TAPS 10, 12, 14
     - .
     - .
     - .
     - .
     - .
     - 25,064 cells at TAPS 14
   * - `lane-place-1 <lane-place-1.rst>`_
     - fpi_lane
     - 7556c83
     - detailed placement
     - −18.6
     - −21.1
     - −0.3
     - .
     - .
     - 2,641 um² cells, 46.2 x 105.8 um die
   * - `top-place-1 <top-place-1.rst>`_
     - peregrine_fpi
     - 7556c83
     - detailed placement
     - 0.0
     - 0.0
     - 3.3
     - .
     - .
     - 486.5 x 178.5 um die, 51.9%
   * - `bench-1 <bench-1.rst>`_
     - both
     - 3ecc028
     - testbench, mutants, coverage
     - .
     - .
     - .
     - .
     - .
     - .
   * - `ci-1 <ci-1.rst>`_
     - both
     - 7556c83
     - CI from a clean clone
     - .
     - .
     - .
     - .
     - .
     - .
   * - `lane-cts-1 <lane-cts-1.rst>`_
     - fpi_lane
     - cb85f56
     - clock tree and repair
     - −15.0
     - −255.2
     - −40.5
     - .
     - .
     - 19,143 cells, 46.2 x 106.1 um die
   * - `ci-2 <ci-2.rst>`_
     - both
     - 59f005e
     - CI from a clean clone, with coverage
     - .
     - .
     - .
     - .
     - .
     - .
   * - `lane-route-1 <lane-route-1.rst>`_
     - fpi_lane
     - cb85f56
     - routed, filled, GDS
     - −13.0
     - −26.0
     - −32.6
     - 0
     - 0
     - 46.2 x 106.1 um die
   * - `top-cts-1 <top-cts-1.rst>`_
     - peregrine_fpi
     - f2e852c
     - clock tree and repair (flow's tree builder)
     - −1,333.7
     - −29,326
     - −604.2 (SS)
     - .
     - .
     - 486.5 x 178.5 um die
   * - `lane-route-2 <lane-route-2.rst>`_
     - fpi_lane
     - 21a3e8f
     - routed, GDS, whole sign-off run (twice)
     - −3.5
     - −17.0
     - −39.3
     - 0
     - 0
     - 46.2 x 106.1 um die, 59.3%
   * - `top-route-1 <top-route-1.rst>`_
     - peregrine_fpi
     - 165a2b2
     - scripted trunks, routed, GDS, whole sign-off run
     - −44.7
     - −56.1
     - −3.9 (func), −34.2 (shift)
     - 0
     - 0
     - 486.5 x 178.5 um die
   * - `lane-route-3 <lane-route-3.rst>`_
     - fpi_lane
     - cda4af3
     - routed, GDS, sign-off
     - +5.1
     - 0.0
     - −2.0
     - 0
     - 0
     - 17,621 cells, 59.1%
   * - `flat-1 <flat-1.rst>`_
     - both, flat
     - b1f0cdd
     - flat timing, clock figures
     - −87.4
     - −209.2
     - −5.8
     - .
     - .
     - 170,343 leaf instances
   * - `ci-3 <ci-3.rst>`_
     - both
     - 165a2b2
     - CI from a clean clone
     - .
     - .
     - .
     - .
     - .
     - .
   * - `top-route-2 <top-route-2.rst>`_
     - peregrine_fpi
     - cda4af3, 2f77d3e
     - routed, GDS, sign-off
     - +11.7
     - 0.0
     - −8.6
     - 0
     - 0
     - 53.0%
   * - `lane-route-4 <lane-route-4.rst>`_
     - fpi_lane (trial)
     - e54fdc9 from the tree
     - routed, GDS, trial sign-off
     - −2.8
     - −2.8
     - −1.4
     - 0
     - 0
     - 17,621 cells, 59.2%
   * - `flat-2 <flat-2.rst>`_
     - both, flat
     - e54fdc9
     - flat timing, clock figures
     - +5.1
     - 0.0
     - −4.8
     - .
     - .
     - lane-route-3 with top-route-2
   * - `ci-4 <ci-4.rst>`_
     - both
     - f43af52
     - CI from a clean clone, 8 of 8 steps, 18.5 min
     - .
     - .
     - .
     - .
     - .
     - .
   * - `top-power-1 <top-power-1.rst>`_
     - peregrine_fpi
     - .
     - reading of top-route-1's and top-route-2's power checks
     - .
     - .
     - .
     - .
     - .
     - 119.8 mW explained
   * - `lane-route-5 <lane-route-5.rst>`_
     - fpi_lane
     - 6fc26fc (layout), a6aecf5 (sign-off)
     - routed, GDS, views, SIGNOFF PASS
     - +4.7
     - 0.0
     - +5.3
     - 0
     - 0
     - 19,009 cells, 58.9%, 4,899 um² die
   * - `top-route-3 <top-route-3.rst>`_
     - peregrine_fpi
     - 6e4ceb3 (to the tree), 53420c4
     - routed, GDS, sign-off, flat-3
     - +13.2 (flat)
     - 0.0
     - −97.0 (shift, SS)
     - 0
     - 0
     - 86,964 um² die, on lane-route-5
   * - `top-route-4 <top-route-4.rst>`_
     - peregrine_fpi
     - a3bb2b6 (from the tree)
     - routed, GDS, sign-off, flat-4
     - +14.8 (flat)
     - 0.0
     - −2.3 (shift, SS)
     - 0
     - 0
     - 86,964 um² die, on lane-route-5
   * - `ci-5 <ci-5.rst>`_
     - both
     - b2d2d82
     - CI from a clean clone, 8 of 8 steps, 32.4 min on a loaded machine
     - .
     - .
     - .
     - .
     - .
     - .
   * - `top-eco-1 <top-eco-1.rst>`_
     - peregrine_fpi
     - a3bb2b6, 854945d
     - ECO stage in shift mode, routed, partial sign-off
     - .
     - .
     - +4.2 (shift, FF)
     - .
     - .
     - 22 cells
   * - `bench-2 <bench-2.rst>`_
     - both
     - 4567c14
     - testbench, twelve runs
     - .
     - .
     - .
     - .
     - .
     - .
   * - `handoff-1 <handoff-1.rst>`_
     - both
     - 854945d
     - hand-off views and their check, on top-route-4
     - .
     - .
     - .
     - .
     - .
     - 3 of the top's 6 models lack 45 arcs
   * - `top-signoff-5 <top-signoff-5.rst>`_
     - peregrine_fpi
     - d868a69
     - sign-off command on top-eco-1's layout: routing and drc fail (patches lost in the ECO stage)
     - +14.8
     - 0.0
     - +9.6
     - .
     - 16,340 M2 min-area
     - .
   * - `top-route-5 <top-route-5.rst>`_
     - peregrine_fpi
     - 51af829
     - tree to ECO on top-route-3's placement: north register groups, SRAM clock repeaters, two-corner trim, stray registers; sign-off passes every check but a stale pending row (top-signoff-6)
     - +46.9
     - 0.0
     - +4.1
     - 0
     - 0
     - 2,541 um² cells
   * - `flat-5 <flat-5.rst>`_
     - both
     - 51af829
     - flat timing and clock figures on lane-route-5 and top-route-5: every clock figure within its limit, shift SS hold −3.6 ps
     - +46.9
     - 0.0
     - −3.6
     - .
     - .
     - .
   * - `release-check-1 <release-check-1.rst>`_
     - both
     - 51af829
     - make signoff from a clean checkout: lane SIGNOFF PASS; top stopped in detailed placement (fence off the site grid)
     - lane +3.2
     - 0.0
     - lane +7.0
     - .
     - 0 lane
     - .
   * - `top-eco-2 <top-eco-2.rst>`_
     - peregrine_fpi
     - 119a823
     - ECO at 14 ps on top-route-5; SIGNOFF PASS peregrine_fpi (top-signoff-7)
     - +46.9
     - 0.0
     - +11.5
     - 0
     - 0
     - 2,542 um² cells
   * - `flat-6 <flat-6.rst>`_
     - both
     - 60fc066
     - flat timing and clock figures on lane-route-5 and top-eco-2: PASS
     - +46.9
     - 0.0
     - +5.3
     - .
     - .
     - .
   * - `handoff-2 <handoff-2.rst>`_
     - both
     - 60fc066
     - hand-off views of lane-route-5 and top-eco-2 and their check
     - .
     - .
     - .
     - .
     - .
     - 3 of the top's 6 models lack 45 arcs
   * - `release-check-2 <release-check-2.rst>`_
     - both
     - aaf9f92
     - make signoff again in release-check-1's checkout: the top builds to GDS; sign-off fails only on the checkout's stale pending row and recorded figures; flat timing passes
     - top +35.4
     - 0.0
     - top +3.8
     - 0
     - 0
     - .
   * - `ci-6 <ci-6.rst>`_
     - both
     - 6f7f350
     - CI from a clean clone with an empty HOME: 8 passed, 21 minutes
     - .
     - .
     - .
     - .
     - .
     - .
   * - `handoff-3 <handoff-3.rst>`_
     - both
     - after 0e4bce1
     - the top's func models get measured setup and hold arcs on the 35 inputs timed on the divided clocks, equal to the model writer's own within 0.001 ps where both exist
     - .
     - .
     - .
     - .
     - .
     - 10 scan_out outputs of the top's func models without an arc
   * - `release-1.0 <release-1.0.rst>`_
     - both
     - 0e4bce1
     - release 1.0: make signoff from a clean checkout gives SIGNOFF PASS at both levels; flat timing, scan and four-state pass; the hand-off step fails on the pending 'tool:' item alone
     - lane +3.2, top +35.0
     - 0.0
     - lane +7.0, top +10.8
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `handoff-4 <handoff-4.rst>`_
     - both
     - 0baf26b
     - hand-off views of release-1.0's layouts with the measured input arcs: 35 of the 45 ports gain arcs
     - .
     - .
     - .
     - .
     - .
     - 10 scan_out outputs of the top's func models without an arc
   * - `ci-7 <ci-7.rst>`_
     - both
     - 77a6039
     - CI from a clean clone with an empty HOME: 8 passed, 14 minutes
     - .
     - .
     - .
     - .
     - .
     - .
   * - `handoff-5 <handoff-5.rst>`_
     - both
     - 93a3dfb
     - hand-off views of release-1.0's layouts with output arcs for the 10 scan_out ports on the divided clocks (the writer's rule, equal to its own tables within 0.001 ps) and each model read back: the hand-off check passes
     - .
     - .
     - .
     - .
     - .
     - .
   * - `release-1.1 <release-1.1.rst>`_
     - both
     - 93a3dfb
     - release 1.1: make signoff from a clean checkout passes all 13 steps, the hand-off check among them, on layouts equal to release-1.0's; SIGNOFF PASS at both levels, also with --release
     - lane +3.2, top +35.0
     - 0.0
     - lane +7.0, top +10.8
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `ci-8 <ci-8.rst>`_
     - both
     - 91ee59d
     - CI from a clean clone with an empty HOME: 8 passed, 15 minutes
     - .
     - .
     - .
     - .
     - .
     - .
   * - `eco1-1 <eco1-1.rst>`_
     - peregrine_fpi
     - 1605983
     - ECO 1 on release 1.1's routed top: 20 integrator registers get new cones (306 cells), 152 old cells removed, one hold cell, 404 nets routed to 0 violations, no start cell moved; its sign-off run fails only on the equivalence check's 32 undecided CRC registers and a fill list in [frozen] (since fixed)
     - +24.8
     - 0.0
     - +10.8
     - 0
     - 0
     - 86,964 um², 52.8%
   * - `ci-9 <ci-9.rst>`_
     - both
     - f855d3a
     - CI with the ECO design's bench and the patched model: 9 passed, 17 minutes
     - .
     - .
     - .
     - .
     - .
     - .
   * - `release-1.2 <release-1.2.rst>`_
     - both
     - ec5a265
     - release 1.2: make signoff from a clean checkout rebuilds the ECO layout equal to eco1-1's; SIGNOFF PASS fpi_lane (also with --release) and peregrine_fpi (release 1.1's top), SIGNOFF OPEN for the ECO top on the equivalence check's tool item
     - lane +3.2, ECO top +24.8
     - 0.0
     - lane +7.0, ECO top +10.8
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `lane-views-1 <lane-views-1.rst>`_
     - fpi_lane
     - 3b62486
     - lane views written again with and without the latency query; the view without it is 7.5 to 19.6 ps fast on every clock-to-output arc, and the views check fails on it
     - .
     - .
     - .
     - .
     - .
     - .
   * - `bench-eco1-2 <bench-eco1-2.rst>`_
     - peregrine_fpi
     - de6c159
     - preset run with the reset cases, and the integrator probe; each new check fails on its fault; bench, coverage and mutants pass on the patched design
     - .
     - .
     - .
     - .
     - .
     - .
   * - `eco1-2 <eco1-2.rst>`_
     - peregrine_fpi
     - 9208add
     - ECO 1 again on release 1.1's routed top: one shared net isolated, unchanged endpoints timed against the start, no barred cell; routed, 313 cells added, 152 removed
     - +35.0
     - 0.0
     - +10.8 (shift)
     - 0
     - 0
     - 86,964 um²
   * - `ci-10 <ci-10.rst>`_
     - both
     - 9e4ba4e
     - CI with the integrator probe: 11 passed, 17 minutes
     - .
     - .
     - .
     - .
     - .
     - .
   * - `release-1.3 <release-1.3.rst>`_
     - both
     - 810c3be
     - release 1.3: make signoff from a clean checkout with an empty build folder rebuilds release 1.1's layouts and eco1-2's ECO layout byte for byte; SIGNOFF PASS fpi_lane (also with --release) and peregrine_fpi (release 1.1's top); the ECO top OPEN, and FAIL under --release, on the equivalence check's tool item
     - lane +3.2, ECO top +35.0
     - 0.0
     - lane +7.0, ECO top +10.8
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `study-1228-1 <study-1228-1.rst>`_
     - both
     - dc652ac
     - speed grade 1228 timing study: placement at 813.802 ps, classes at SS; no RTL patch, the read data keeps its clk_core capture (+201.1 ps at placement)
     - lane −2.1 (port outputs), top +2.9 (scan outputs, func)
     - .
     - .
     - .
     - .
     - lane 4,899 um², top 86,964 um² (release 1.3's outlines)
   * - `bench-1228-1 <bench-1228-1.rst>`_
     - peregrine_fpi
     - 0cd9c18
     - speed grade 1228 bench on release 1.3's RTL: 16 of 17 items pass, 8.00 samples per cycle, read to DAC 17 cycles; the vector run with the overflow case fails on the bench's own boundary fault, so coverage and mutants stop before judging
     - .
     - .
     - .
     - .
     - .
     - .
   * - `lane-1228-1 <lane-1228-1.rst>`_
     - fpi_lane
     - dc652ac
     - speed grade 1228, first full pass: routed at 813.802 ps; SIGNOFF OPEN fpi_lane_1228 (22 passed; open only the bench's vector run and the items that need it)
     - +4.1
     - .
     - +2.2
     - 0
     - 0
     - 4,899 um², 58.4% final
   * - `ci-11 <ci-11.rst>`_
     - both
     - 96bd588
     - CI with speed grade 1228's steps: 16 passed, 0 failed, 654 s
     - .
     - .
     - .
     - .
     - .
     - .
   * - `top-1228-1 <top-1228-1.rst>`_
     - peregrine_fpi
     - dc652ac
     - speed grade 1228, first full pass: routed at 813.802 ps on the routed lane's views; SIGNOFF FAIL peregrine_fpi_1228 on hold of dac_skew_err inputs, the bench's vector run at gate level and the lane's first report
     - +10.7
     - .
     - −10.0 (shift FF)
     - 0
     - 0
     - 86,964 um², 52.7% final
   * - `flat-1228-1 <flat-1228-1.rst>`_
     - both
     - 184ab83
     - speed grade 1228: flat timing of the routed hierarchy, exchange pairs and clock figures; clock_figures FAIL on slack (−8.6 ps setup inside lane 1, half to core; hold on dac_skew_err[14]), every clock figure within its limit
     - −8.6
     - −31.7
     - −7.6 (shift SS)
     - .
     - .
     - .
   * - `signoff-1228-1 <signoff-1228-1.rst>`_
     - both
     - 9ed6480
     - speed grade 1228: make signoff-1228 from a clean checkout of the RTL freeze, 11 passed, 3 failed (both sign-off runs, flat timing); layouts equal to lane-1228-1 and top-1228-1
     - lane +4.1, top +10.7
     - .
     - lane +2.2, top −10.0
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `eco1-equiv-2 <eco1-equiv-2.rst>`_
     - peregrine_fpi
     - 7ad9de2
     - release 1.3's ECO top rebuilt and its equivalence item run again: the same 32 CRC registers undecided, the tool row stands
     - .
     - .
     - .
     - .
     - .
     - .
   * - `cases-1 <cases-1.rst>`_
     - both
     - 6bceb15
     - cases settled at both core periods (only overflow changed, 9 refused at both), the grade's case short_frames; bench, coverage and mutants pass at both levels and both grades
     - .
     - .
     - .
     - .
     - .
     - .
   * - `classes-1228-1 <classes-1228-1.rst>`_
     - both
     - 79b5926
     - path-class script searches clock pairs from the clocks: the routed top's 23 classes in 21 s, the lane's 7 in 23 s, no class below 0 on the first pass
     - top +10.7
     - .
     - .
     - .
     - .
     - .
   * - `top-1228-eco-1 <top-1228-eco-1.rst>`_
     - peregrine_fpi
     - 84b153f
     - the grade's timing ECO stage on the first pass's top: 58 hold buffers, sign-off timing passes
     - +10.3
     - .
     - +11.2
     - 0
     - 0
     - 86,964 um²
   * - `eco1-equiv-3 <eco1-equiv-3.rst>`_
     - peregrine_fpi_eco1
     - 471dc96
     - equivalence item tried once more with signoff 1.6d: the same 32 CRC registers undecided, the tool row stands
     - .
     - .
     - .
     - .
     - .
     - .
   * - `ci-12 <ci-12.rst>`_
     - both
     - 1df8014
     - CI with the regeneration check of the cases: 17 passed, 0 failed, 664 s
     - .
     - .
     - .
     - .
     - .
     - .
   * - `lane-1228-2 <lane-1228-2.rst>`_
     - fpi_lane
     - ac42ca7
     - speed grade 1228 lane with a 90 ps half-to-core margin in its repair; SIGNOFF PASS fpi_lane_1228, also under --release
     - +3.7
     - 0.0
     - +2.3
     - 0
     - 0
     - 4,899 um²
   * - `top-1228-2 <top-1228-2.rst>`_
     - peregrine_fpi
     - beba7f6
     - speed grade 1228 top rebuilt on lane-1228-2's views, with the grade's timing ECO stage (34 hold buffers, the scan enable's driver to SLVT); sign-off passes timing, fails static IR drop on VSS (1.12% against 1.0%)
     - +33.5
     - 0.0
     - +15.6
     - 0
     - 0
     - 86,964 um²
   * - `flat-1228-2 <flat-1228-2.rst>`_
     - both
     - beba7f6
     - flat timing after closure: setup +10.3 ps, hold +6.6 ps, every lane's half-to-core path +11.0 to +21.3 ps; clock_figures FAIL on the shift-mode skew at lane flops, 100.3 ps
     - +10.3
     - 0.0
     - +6.6
     - .
     - .
     - .
   * - `signoff-1228-2 <signoff-1228-2.rst>`_
     - both
     - 1df8014
     - make signoff-1228 in the working build, top steps again after the ECO stage changed: lane SIGNOFF PASS, top SIGNOFF FAIL on IR drop (VSS 1.12%); flat timing fails on the shift-mode skew; scan, four-state, floorplan, utilization and hand-off views pass
     - lane +3.7, top +33.5
     - .
     - lane +2.3, top +15.6
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `eco2-1 <eco2-1.rst>`_
     - peregrine_fpi
     - b994539
     - ECO 2 in RTL and bench: the skew step test fails without the step enable (8 of 16 phases), the quarter-edge assertion fires without the notice register; bench 12/12 at both grades, mutants 29/30 and 19/20, 100% coverage
     - .
     - .
     - .
     - .
     - .
     - .
   * - `ci-13 <ci-13.rst>`_
     - both
     - d56936d, 35f83a2
     - CI on ECO 2: the integrator probe failed on the new skew test (16 passed, 1 failed); with the probe reading the registered enable, 17 passed, 0 failed, 759 s
     - .
     - .
     - .
     - .
     - .
     - .
   * - `top-eco2-1 <top-eco2-1.rst>`_
     - peregrine_fpi
     - 63143eb
     - release 1.4's top laid out anew on ECO 2's sources with release 1.1's settings and timing ECO stage (66 hold buffers)
     - +22.5
     - 0.0
     - +7.0
     - 0
     - 0
     - 86,964 um²
   * - `signoff-eco2-1 <signoff-eco2-1.rst>`_
     - both
     - 35f83a2
     - release 1.4's first top layout: SIGNOFF PASS fpi_lane and peregrine_fpi_eco2; own checks pass but flat timing's shift-mode skew at lane flops, 107.8 ps against 100
     - lane +3.2, top +22.5
     - .
     - lane +7.0, top +7.0
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `top-1228-3 <top-1228-3.rst>`_
     - peregrine_fpi
     - 35f83a2
     - speed grade 1228 top on ECO 2's sources with its timing ECO stage (67 hold buffers, an inverter's slew step)
     - +33.7
     - 0.0
     - +10.9
     - 0
     - 0
     - 86,964 um²
   * - `signoff-1228-3 <signoff-1228-3.rst>`_
     - both
     - 35f83a2
     - speed grade 1228 on ECO 2: SIGNOFF PASS fpi_lane_1228 and peregrine_fpi_1228 (IR drop 0.75%); flat timing PASS, shift-mode skew 94.7 ps
     - lane +3.7, top +33.7
     - .
     - lane +2.3, top +10.9
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
   * - `top-eco2-2 <top-eco2-2.rst>`_
     - peregrine_fpi
     - 18e158b
     - lane trunk balance on release 1.4's routed top: six west trunk buffers to the regular threshold, shift-mode skew at lane flops 107.8 to 86.3 ps
     - +22.4
     - 0.0
     - +7.7
     - 0
     - 0
     - 86,964 um²
   * - `signoff-eco2-2 <signoff-eco2-2.rst>`_
     - peregrine_fpi
     - 18e158b
     - release 1.4 after the trunk balance: SIGNOFF PASS peregrine_fpi_eco2; flat timing, scan, four-state, utilization and hand-off views pass
     - +22.4
     - .
     - +13.9
     - 0
     - 0
     - 86,964 um²
   * - `frame-eco2-1 <frame-eco2-1.rst>`_
     - peregrine_fpi
     - c31ed58
     - release 1.1's top rebuilt: its ports, pin shapes, pin order, outline and abstract equal release 1.4's; one barred SDFHx4 found in release 1.4's top
     - .
     - .
     - .
     - .
     - .
     - 86,964 um²
   * - `ci-15 <ci-15.rst>`_
     - both
     - de5e8cc
     - CI from a clean clone: 17 of 17 steps passed in 855 s
     - .
     - .
     - .
     - .
     - .
     - .
   * - `eco1-equiv-3 <eco1-equiv-3.rst>`_
     - peregrine_fpi
     - c31ed58
     - release 1.3's ECO top rebuilt, equivalence item run a third time (signoff 1.6d): the same 32 CRC registers undecided, BDDs prove them equal; the tool row stands
     - .
     - .
     - .
     - .
     - .
     - .
   * - `signoff-1228-4 <signoff-1228-4.rst>`_
     - both
     - 804a903
     - make signoff-1228 from a clean clone on release 1.4's sources: 16 of 16 steps passed, both levels SIGNOFF PASS, layouts equal to signoff-1228-3's
     - lane +3.7, top +33.7
     - 0
     - lane +2.3, top +10.9
     - 0
     - 0
     - lane 4,899 um², top 86,964 um²
