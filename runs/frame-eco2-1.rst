frame-eco2-1: release 1.4's top frame against release 1.1's
============================================================

Release 1.4's top is laid out anew (top-eco2-1, top-eco2-2), so the hand-off notes had to
say whether its frame is still release 1.1's. At commit c31ed58, in a build folder that
held release 1.4's layouts, ``make top-final`` built release 1.1's top again (8 threads;
the lane's layout was in place), and ``scripts/pin_frame.tcl`` wrote the frame of each
routed top: die and core area, and every port with its direction, signal type and pin
shapes in the database's port order::

   PIN_FRAME_ODB=build/flow/peregrine_fpi/results/asap7/peregrine_fpi/base/6_final.odb \
     PIN_FRAME_OUT=build/pin-frame/release-1.1.txt openroad -no_init -no_splash -exit scripts/pin_frame.tcl
   PIN_FRAME_ODB=build/flow/peregrine_fpi_eco2/results/asap7/peregrine_fpi/balance/6_final.odb \
     PIN_FRAME_OUT=build/pin-frame/release-1.4.txt openroad -no_init -no_splash -exit scripts/pin_frame.tcl

Both print ``pin_frame: 556 ports, 738 pin shapes``, and ``cmp`` finds the two files equal.
The script stopped with ``pin_frame: FAIL cannot read build/nothing.odb`` and exit status
1 on a missing database.

The abstract of each was then written as ``make handoff`` writes it
(``write_abstract_lef -bloat_occupied_layers`` on the routed database). Release 1.4's
equals ``build/handoff/peregrine_fpi/peregrine_fpi.lef`` of signoff-eco2-2's hand-off
step, and release 1.1's equals that file byte for byte, so the top's LEF that chip
integration holds is unchanged at release 1.4. The rebuilt release 1.1 top is the
committed flow's build at this commit, not the files of release 1.1's release run, which
are not kept here.

Cells barred by ``DONT_USE_CELLS``
----------------------------------

Release 1.4's final netlist (``build/signoff/peregrine_fpi_eco2-2/layout/final.v``)
holds, of the cells that the list names, 1,499 ``SDFHx1_ASAP7_75t_L`` (the scan stage's
flops), one ``HB1xp67_ASAP7_75t_L`` (``load_slew8230``, the base flow's slew repair in
detailed placement, as in release 1.1) and one ``SDFHx4_ASAP7_75t_SL``, the DAC row's
``u_dac_row.dac_data[111]``. That flop is ``DFFHQNx1_ASAP7_75t_L`` in synthesis and
``SDFHx1_ASAP7_75t_L`` from the scan swap through ``3_4_place_resized.odb``, and it is
``SDFHx4_ASAP7_75t_SL`` from ``4_1_cts.odb`` on. The tree stage sets the list before its
repairs, and its hold repair reports one resized gate; which move chose the barred cell
was not traced. The layout meets every limit of the top's sign-off with it (signoff-eco2-2),
and the scan shift run passes on the netlist.

The same count on the other final netlists in this build folder::

   lane (signoff-eco2-1)             1,673 SDFHx1_L, 4 SDFHx1_SL, 1 SDFHx2_SL, 2 ICGx8DC_L
   lane of the grade (signoff-1228-3) 1,668 SDFHx1_L, 8 SDFHx1_SL, 2 SDFHx2_SL, 2 ICGx8DC_L
   top of the grade (signoff-1228-3)  1,499 SDFHx1_L, 1 SDFHx4_SL, 2 HB1xp67_R
   release 1.1's top, rebuilt here    1,493 SDFHx1_L, 1 SDFHx1_SL, 2 HB1xp67_R

``ICGx8DC`` is the lane's tree gate (``LANE_TREE_GATE``), placed on purpose. The other
sizes and thresholds of scan flops come from the flow's timing repair, which thus moves
a few scan flops despite the list at every level. The integration notes (Hand-off views)
say so.
