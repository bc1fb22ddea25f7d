top-1228-eco-1: the grade top's hold ECO stage on top-1228-1
=============================================================

``make top-1228-eco`` at commit 9ad2139 (4 threads, ``G1228_ECO_HOLD_MARGIN`` 16 ps,
``G1228_ECO_SETUP_MARGIN`` 10 ps), on the routed base top of run top-1228-1
(``build/flow/peregrine_fpi_1228/results/asap7/peregrine_fpi/base/6_final.odb`` with its
``6_final.spef``). It wrote the ``eco`` variant beside the base: ``6_final.odb``,
``.gds``, ``.spef``, ``.v``, ``.def`` and ``.sdc``. The stage took 36 minutes: the four
repair sessions 2, the route step 30 (detailed routing 1,787 s), ORFS's ``do-6_report
do-gds`` 3 and the three checks 1.

Cause
-----

Sign-off of top-1228-1 missed hold on the ``dac_skew_err`` inputs into
``u_skew_loop.skew_err``: −1.7 ps in func mode at FF, −4.2 ps and −10.0 ps in shift mode
at TT and FF (bits 14, 5, 12, 7 and 8). The inputs have a minimum input delay of 0 from
the reference pin that ``at_mean_arrival`` picks, while the capture registers sit at the
end of the quarter tree (in shift mode the core clock through the bypass), about 95 ps
later at SS. The data path from the pin is three buffers long. Flat timing of the
hierarchy (flat-1228-1) read the same endpoint at −7.6 ps in shift mode at SS, where
sign-off read +3.8 ps, because its sessions take the port's reference from the mean over
the lanes' flops too.

Fix
---

``flow/peregrine_fpi_1228/eco_modes.tcl`` repairs hold with ``repair_timing -hold`` in
four sessions, each with one mode and one corner (func FF, func SS, shift FF, shift SS),
on the base database and its extraction. The nets whose pins changed are then routed
once, with ORFS's ``do-6_report do-gds`` after, and the final layout is timed again in
the three other sessions. Release 1.1's stage (``flow/scripts/eco.tcl``) could not serve
unchanged:

- The top's SDC holds one mode a session. With func and shift loaded as two modes of one
  OpenSTA session, the second ``read_sdc`` stops at the helper's guard:
  ``dac_skew_err[15] already has an input delay with a reference pin, which OpenSTA can't
  replace or unset``.
- Func mode needs one corner a session. With both loaded, as ``eco.tcl`` does, the divided
  clocks take the slow latency up to their divider at FF too, and the base read
  ``hold WNS -50.2 TNS -616.7 ps`` at FF, where sign-off read −1.7 ps.
- Two rounds of ``eco.tcl`` would route the whole top twice (30 minutes each here), and
  the delay cell that the release's stage names, ``HB1xp67_ASAP7_75t_R``, is barred by
  ``DONT_USE_CELLS`` (``*xp*_ASAP7*``). The grade's stage names ``BUFx2_ASAP7_75t_R``,
  and stops if the named cell or any added or resized cell is barred.

The sessions hold ``scan_en`` at 0 in func mode, as sign-off does (``FLOW_SCAN_FREE=0``).
The margin is taken from flat-1228-1: at shift SS, flat timing read 11.4 ps less than
sign-off, and a shift session of the stage's kind read +5.3 ps on the base where sign-off
read +3.8 ps, so flat lies 12.9 ps below the session. With 3 ps for the change of the
repaired nets from placement estimate to extraction, the margin is 16 ps. At func FF and
shift FF flat timing read better than sign-off (−1.2 against −1.7 ps, −7.2 against −10.0
ps), so shift SS is the case to cover.

In practice the func FF session bound the repair. It read the skew-error inputs 24 ps below
sign-off (``hold from dac_skew_err -26.0 ps`` against −1.7 ps), with a different reference
pin for ``clk_quarter`` (``u_latency_buffer.u_read.read_gray[3]``, sign-off
``u_latency_buffer.u_sync_published.stage1_q[7]``), the flow's extraction and the flow's
Liberty set. The cause of the 24 ps was not traced further. The stage therefore repairs
more than sign-off needs, and every skew-error endpoint ends at least 26.7 ps over hold at
sign-off.

The first attempt failed its own check. Like ``eco.tcl`` it rerouted every net of a
reconnected cell, so the output net of the input buffer on ``dac_skew_err[10]`` was
routed again with 11.8 ps of wire delay in place of 27.2 ps, and the func FF
check read ``hold -2.1 ps`` there after extraction, against +16 ps estimated. Its layout
still passed sign-off's timing (skew-error hold +21.6 ps at func FF, worst hold +11.2 ps).
The stage now keeps reconnected cells in place and reroutes only nets whose pins changed
or moved (commit 9ad2139). Only the second attempt's layout is kept.

Tool lines
----------

Repair, func FF (``6_0_eco_repair_func_fast.log``)::

   ECO func fast before: hold from dac_skew_err      -26.0 ps, dac_skew_err[14] to u_skew_loop.skew_err[14]$_DFF_P_/D
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   ECO func fast after repair_timing (estimated): setup WNS   189.8 TNS      0.0 ps, hold WNS    16.1 TNS      0.0 ps
   ECO: 114 nets to route after the func repair at the fast corner

Repair, shift FF, then func SS and shift SS with nothing under the margin::

   ECO shift fast before: hold from dac_skew_err       14.8 ps, dac_skew_err[14] to u_skew_loop.skew_err[14]$_DFF_P_/D
   ECO: 1 cells new or resized, 0 changed threshold only

Route and checks::

   ECO: 115 nets of the repairs made again, 115 nets to route
   [INFO DRT-0199]   Number of violations = 0.       (after 308, 240, 236, 2, 2)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   ECO: against the start, 58 cells added, 0 resized, 0 removed, 0 moved
   ECO: no added or resized cell is barred by DONT_USE_CELLS
   ECO func slow after: setup WNS    10.3 TNS      0.0 ps, hold WNS    39.7 TNS      0.0 ps
   ECO func fast after: setup WNS   189.8 TNS      0.0 ps, hold WNS    10.8 TNS      0.0 ps
   ECO shift slow after: setup WNS  1287.8 TNS      0.0 ps, hold WNS    39.7 TNS      0.0 ps
   ECO shift fast after: setup WNS  1968.4 TNS      0.0 ps, hold WNS    16.1 TNS      0.0 ps

Detailed routing ended clean and ``check_antennas`` found nothing, so no antenna round
was run. The func FF session lost 5.3 ps from estimate to extraction (16.1 to 10.8 ps),
more than the 3 ps allowed for, which its 24 ps of pessimism covered.

Sign-off
--------

``signoff run build/eco-1228/peregrine_fpi_1228_eco.toml --only timing -j 3 --out
build/signoff/eco-1228-timing`` (3.5 minutes), with a copy of
``signoff/peregrine_fpi_1228.toml`` whose ``[files]`` name the ``eco`` variant's
``6_final.odb`` and ``6_final.gds``::

   PASS  electrical   13 of 13 items passed, 74 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  slack        42 of 42 items passed, 75 s
   PASS  corners      11 of 11 items passed, 75 s
   PASS  clocks       28 of 28 items passed, 211 s
   PASS  constrained  19 of 19 items passed, 212 s
   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  sdc          22 of 22 items passed, 212 s
   figures: period_ns=0.8138 setup_slack_ns=0.010313 hold_slack_ns=0.011226 ...
   SIGNOFF PARTIAL peregrine_fpi_1228 (not signed off): 8 passed; not run: ...

Slack at sign-off (ps) before (top-1228-1) and after the ECO. The skew-error figures are
the worst endpoint reached from ``dac_skew_err``, read from each session's ``sta.tsv``.
The worst setup takes every endpoint, outputs included.

=============  ==================  ==================  ==================  ==================
Mode, corner   Skew-error hold     Skew-error setup    Worst hold          Worst setup
=============  ==================  ==================  ==================  ==================
func SS        +25.0 → +95.4       +1,155.5 → +1,090.4 +25.0 → +40.0       +10.7 → +10.3
func TT        +7.6 → +57.6        +1,234.7 → +1,190.9 +7.6 → +25.7        +168.3 → +168.8
func FF        −1.7 → +34.5        +1,273.8 → +1,244.1 −1.7 → +11.2        +197.5 → +198.0
shift SS       +3.8 → +74.7        +2,716.8 → +2,651.7 +3.8 → +40.0        +1,296.3 → +1,294.2
shift TT       −4.2 → +46.3        +2,798.3 → +2,754.1 −4.2 → +25.7        +1,731.3 → +1,729.2
shift FF       −10.0 → +26.7       +2,841.0 → +2,810.6 −10.0 → +11.2       +1,978.6 → +1,976.5
=============  ==================  ==================  ==================  ==================

Before the ECO the worst hold at every corner was ``dac_skew_err[14]``. After it, the
worst hold is ``pcs_data[150]`` into ``u_pcs_input.word_data[150]`` (TT, FF) and a scan
input into ``u_latency_buffer.u_write.crc_errors_gray[0]`` (SS). The worst setup at func
SS stays the read select into ``u_gearbox.slice_q[41]`` (+10.7 to +10.3 ps). That path
gained no cell, and its 0.4 ps comes from the rerouted nets beside it.

Setup through ``u_skew_loop`` in func mode at SS (sign-off, functional data pins; the
stage's session, scan pins included, in brackets):

=========================================  =====================  =====================
Paths                                      Before                 After
=========================================  =====================  =====================
Into the loop's registers                  +174.7 (+145.8)        +177.9 (+146.1)
From the loop's registers                  +177.0 (+161.4)        +176.2 (+160.9)
``dac_skew_err`` to ``skew_err``           +1,155.5 (+1,084.1)    +1,090.4 (+1,076.2)
=========================================  =====================  =====================

The hold buffers cost the skew-error inputs 65 ps of their 1.16 ns of setup. The loop's
own paths moved by at most 3.2 ps.

Cells
-----

58 cells were added, all ``BUFx2_ASAP7_75t_R`` (57 from the func FF session and one from
shift FF, on ``dac_skew_err[14]``). None was resized or removed, and no cell of the base
moved. 40 of them stand on the 16 skew-error inputs. The other 18 stand on endpoints that
the func FF session read under 16 ps: 7 in front of PCS input registers, 6 on nets into
lane pins (the repair's last endpoint was ``u_lane_0/scan_in[3]``) and 5 in front of gates
on other input paths. The route step rerouted 115 nets.

Not checked
-----------

- Flat timing of the hierarchy was not run on this layout. From sign-off's +74.7 ps at
  shift SS and the 11.4 ps that flat-1228-1 read below sign-off, about +63 ps is expected
  there.
- Only the timing groups of sign-off were run. Its routing, antenna, DRC and LVS checks,
  the scan shift simulation and the four-state run were not run on this layout.
- The stage's margin uses a shift session with both corners loaded (+5.3 ps at SS on the
  base). A session with SS alone and ``report_checks -from`` the skew-error ports did not
  end in 30 minutes and was stopped, so the single-corner figure was not read. The
  stage's own searches use ``find_timing_paths`` and end.
- The stage has run on the base of top-1228-1 only. It finds its endpoints by timing and
  its cells by comparison with the start, and has not yet run on a rebuilt lane.
