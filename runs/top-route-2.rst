top-route-2: lane scan ports above their lanes, divider buffer, slew margin
==========================================================================

The top was rebuilt from its floorplan to GDS at commits cda4af3 (floorplan and
placement, ``make top-restart-floorplan``, 6 threads) and 2f77d3e (clock tree on, through
the flow's ``do-`` targets, 8 threads), on the lane views of lane-route-3 (written by
``make lane-views`` after that run). ``signoff run signoff/peregrine_fpi.toml -j 4
--record`` then ran every check (98 min, drc 93 of them). Changes since top-route-1:

- Each lane's four ``scan_in`` and ``scan_out`` ports stand on the north edge above the
  lane, on M7; the test ports and the top's own chains stay at the west end.
- The two divider flops take ``clk_core`` through a BUFx4 of their own in the clock
  unit's fence, and are left out of scan.
- Leaf buffers more than 25 um from their registers move to them (7 moved).
- Each SRAM clock pin's buffer takes the nearest leaf's parent net.
- Repair with SLEW_MARGIN 30 and CAP_MARGIN 20; hold margin 20 ps; ``scan_en`` keeps
  its hold check in the flow's SDC.

Stage times: placement about 27 min (global placement 25.0), clock tree 3.8, global route
7.2, detailed route 48.9, finish 7.3. Global routing ended without overflow (9.8% of
resources) and detailed routing with 0 violations.

Balance at SS (placement parasitics): every register branch within 10 ps of its target
but the north core branch (+16.7 ps) and, at FF, ``clk_quarter`` (+45.5 ps).

Sign-off verdict::

   SIGNOFF FAIL peregrine_fpi (not signed off): 22 passed; failed: structure, crossings,
   macros; open: slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-1
     - top-route-2
   * - slack, setup
     - −11.4 ps (scan input), −44.7 ps (scan output)
     - pass, +11.7 ps
   * - slack, hold func
     - −3.9 ps at FF (9 PCS inputs)
     - −6.0 ps at TT, −8.6 ps at FF, ``dac_skew_err`` into ``u_skew_loop.skew_err``
       (3 and 4 endpoints)
   * - slack, hold shift
     - −34.2 ps at FF (``scan_en``)
     - −86.2 ps at SS, 25 endpoints: ``scan_en`` into ``u_gearbox.window``, whose clock
       comes 87 ps late through a repeater (``wire7542``) that the leaf step moved 76 um
   * - electrical
     - 102 pins over the slew limit at SS, worst 0.46 ns
     - 3 pins, worst 0.329 ns at ``place5918/Y`` (limit 0.32)
   * - clocks
     - divider flops without a tree; slew 181.7 ps; shift port skew of the dividers
     - tree and shift port skew pass; ``dac_sync`` register 86.7 ps after the mean at SS
       (limit 44.4); clock-pin slew 70.1 ps at TT on 17 ``clk_pcs`` pins
       (``u_latency_buffer.u_deframer.remaining_q[4]``)
   * - structure, crossings
     - fail (no entries)
     - pass; each fails only on its pending row, which nothing fails under
   * - macros
     - pass
     - fail: the lane's LEF differs from the one the top was placed with (12 layer
       obstructions), since the lane was rebuilt (lane-route-3) after the top's
       floorplan
   * - levels
     - the lane does not sign off
     - the same
   * - IR drop, power
     - 0.50%, 64.6 mW
     - 0.62%, 119.8 mW, of it 114.3 mW in macros (8 lanes at 6.88 mW each, the rest
       the SRAMs' Liberty power); the rise is in the SRAMs' share and is not explained
       yet

After the run the two rows of ``signoff/pending`` under which nothing failed were
removed, and ``signoff run signoff/peregrine_fpi.toml --only structure,crossings`` (its
own output folder) then passed both checks.

What the run shows:

- The scan ports above their lanes close setup at the top (flat timing at SS too, run
  flat-2).
- The leaf step must leave the tree builder's repeaters where they stand. The SRAM
  read clocks are still about 100 ps after the quarter flops at the far end of the row;
  a balance of each SRAM clock pin to its clock's registers, tried at the clock-tree
  stage, brings all 24 within −47 to +27 ps (commit 622f6c2, not yet routed).
- ``dac_skew_err``'s hold at FF depends on the quarter tree's delay chain, which the
  flow's two-corner session times with the slow corner's latency up to the divider.

Pictures: ``top-route-2.png`` (the routed top) and ``top-route-2-clocks.png`` (its clock
trees), from the flow's final report.
