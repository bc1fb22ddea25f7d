top-eco2-1: release 1.4's top, laid out anew on ECO 2's sources
================================================================

``make top-eco2-final`` (8 threads) and ``make top-eco2-eco-layout`` (release 1.1's
timing ECO stage, 4 threads) at commit 63143eb, in ``build/flow/peregrine_fpi_eco2`` of
a build folder that started empty, on the views of the lane that ``make lane-final
lane-views`` rebuilt there. The sources are ``build/eco2/src`` (``rtl/`` with
``eco/rtl.patch`` and ``eco/eco2/rtl.patch``). The top's flow settings are release
1.1's (``flow/peregrine_fpi_eco2/config.mk`` includes ``flow/peregrine_fpi/config.mk`` and
names only the sources), and the outline is release 1.1's: 486.54 x 178.74 um.

.. image:: top-eco2-1.png

The routed top after the ECO stage (``make layout-picture
PICTURE_MARK=...``, with ECO 2's six new registers marked: the two notice registers in
``u_clock_reset``, the three parity stages of ``u_regs`` and ``u_skew_loop.step_enable_q``).
They lie with the rest of the top's control logic above lane 3, beside the SRAM row.

Why a new layout
----------------

ECO 2 adds six registers, which need clocks, scan chain places and legal sites. ECO 1's
stage (``flow/eco1.mk``) edits cones of existing registers only and stops when the
register sets differ, so the top was laid out anew with release 1.1's flow, the way the
grade's top is. ECO 1's stage stays in the tree and no longer runs in ``make signoff``
or CI.

Base layout
-----------

The lane rebuilt from an empty folder gave release 1.3's lane: its sign-off here reads
setup +3.2 ps at SS and hold +7.0 ps at FF, 6.95 mW, 19,475 cells, the figures of
release-1.3. The top's stages took: synthesis 1 minute, global placement 13, clock tree
3, global routing 5, detailed routing 30, finish 4. Global routing ended with no
overflow (M2 13.5%, M4 12.6%, M6 13.0% used, 411,929 um). Its timing repair left the
func-mode estimate at −39.6 ps on ``scan_out[35]`` (the flow's estimate; release 1.1's
top read −36.7 ps there and signed off at +35.0 ps). Detailed routing ended with 0
violations (5,650, 699, 421, 32, 1, 1, 0).

ECO stage
---------

The stage (``flow/eco.mk``, ``top-eco``, shift mode, hold margin 14 ps) found 17 hold
endpoints short on the routed base and added 66 ``BUFx2_ASAP7_75t_R`` hold buffers, none
of them barred by ``DONT_USE_CELLS``::

   ECO before: slow setup WNS  1317.1 TNS      0.0 ps, hold WNS   -30.1 TNS   -173.9 ps
   ECO before: fast setup WNS  2021.1 TNS      0.0 ps, hold WNS   -38.8 TNS   -449.0 ps
   ECO after: slow setup WNS  1316.4 TNS      0.0 ps, hold WNS    39.1 TNS      0.0 ps
   ECO after: fast setup WNS  2020.4 TNS      0.0 ps, hold WNS     6.2 TNS      0.0 ps

The stage took 38 minutes, most of it the incremental detailed route. Sign-off and the
own checks of this layout are record signoff-eco2-1.
