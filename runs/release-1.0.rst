release-1.0: make signoff from a clean checkout of the release commit
=====================================================================

Release 1.0 is commit 0e4bce1. This record gives the run of
``make signoff`` from a clean checkout of that commit, the release runs of the sign-off
command at each level, what is signed off, what is still open, and how each view is
rebuilt.

The run
-------

A clone of 0e4bce1 in a new folder, with ``build/`` a link to an empty folder, then
``SIGNOFF_JOBS=8 make signoff`` (started 17:51:47 UTC, 8 threads pinned in every flow
step, on a machine that also ran the hand-off work of handoff-3). Its steps' own lines
(``scripts/signoff.sh``)::

   signoff: pass lane_layout (18:34:12)                 the lane to GDS, 42 minutes
   signoff: pass lane_views (18:35:54)
   signoff: pass four_state_rtl: FOUR STATE CHECK PASS (18:36:03)
   signoff: pass lane_signoff: SIGNOFF PASS fpi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (18:50:06)
   signoff: pass scan_lane: SCAN SHIFT PASS (18:51:05)
   signoff: pass top_layout (19:44:55)                  the top to GDS, 69 minutes
   signoff: pass top_eco (20:40:30)                     56 minutes
   signoff: pass top_signoff: SIGNOFF PASS peregrine_fpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults (21:24:49)
   signoff: pass four_state_gates: FOUR STATE CHECK PASS (21:29:09)
   signoff: pass flat_timing (21:37:08)
   signoff: pass utilization (21:37:12)
   signoff: pass scan_top: SCAN SHIFT PASS (21:41:36)
   signoff: FAIL handoff (21:49:46)                     on the pending 'tool:' item alone
   signoff: 12 passed, 1 failed                         3 hours 58 minutes in all

The hand-off step wrote every view. Its check::

   view_check: fpi_lane: 219 LEF pins with 257 rectangles, 257 matched in the GDS, 0 GDS pin shapes in no LEF pin
   view_check: peregrine_fpi: 556 LEF pins with 738 rectangles, 738 matched in the GDS, 0 GDS pin shapes in no LEF pin
   FAIL peregrine_fpi_func_SS: 45 timed ports have no arc in the model: dac_skew_err (16), scan_in (19), scan_out (10)
   (the same at TT and FF)
   view_check: largest difference in setup WNS: -3.3 ps (func FF)
   view_check: largest difference in hold WNS: +14.8 ps (func SS)
   view_check: FAIL (3 failures)

The top timed on the lane's models reads within 3.3 ps of flat timing in setup and up
to 14.8 ps more hold (func SS, where the models time the lane's boundary paths against
the lane's mean flop latency; ``doc/handoff.rst``).

The lane's views give a latency of 136.7 ps (``clk_core``) and 158.7 ps (``clk_half``)
at SS, as in release-check-1: the build repeats at the pinned thread count. The top's
ECO stage found 4 shift-mode hold endpoints (−5.1 ps at FF), changed 38 cells and routed
52 nets with no violation; after it, hold in shift mode was +13.5 ps at FF and +30.4 ps
at SS in its own session.

Verdicts
--------

``fpi_lane``: **SIGNOFF PASS**, 28 checks passed (the record check among them, against
``runs/signoff.csv`` of lane-route-5). Setup +3.2 ps (func SS), hold +7.0 ps (shift FF),
clock-pin slew 29.6 ps, IR drop 0.20%, 6.95 mW, 0 router and 0 deck violations, 58.8%
utilization.

``peregrine_fpi``: **SIGNOFF PASS**, 30 checks passed (the record check among them,
against top-eco-2's figures). Setup +35.0 ps (func SS), hold +10.8 ps (shift FF),
clock-pin slew 28.8 ps, port skew 33.6 ps, IR drop 0.64%, 120.8 mW, 0 router and 0 deck
violations, 382,276 um of wire.

Own checks: flat timing of the routed hierarchy passes both modes at SS and FF (func SS
setup +37.0 ps, hold +20.9 ps; func FF hold +5.1 ps; shift FF hold +7.7 ps), and every
clock figure is within its limit:

========================================  ==========  ==========  ========
Figure (flat timing, this run)            SS          FF          Limit
========================================  ==========  ==========  ========
clk_core insertion at lane flops          539.3 ps    333.2 ps    595 ps
clk_half insertion at lane flops          571.1 ps    353.2 ps    714 ps
clk_quarter insertion, with SRAM clocks   606.8 ps    377.6 ps    714 ps
clk_core skew at lane flops               65.1 ps     45.5 ps     100 ps
clk_half skew at lane flops               60.6 ps     54.2 ps     100 ps
clk_quarter skew, with SRAM clocks        79.5 ps     75.2 ps     100 ps
clk_core/clk_half crossing pairs          58.9 ps     41.2 ps     100 ps
clk_core/clk_quarter crossing pairs       −83.5 ps    −64.9 ps    100 ps
clk_half/clk_quarter crossing pairs       −73.9 ps    −60.1 ps    100 ps
shift: clk_core insertion, lane flops     561.4 ps    345.5 ps    595 ps
shift: clk_core skew, lane flops          88.6 ps     58.7 ps     100 ps
========================================  ==========  ==========  ========

Utilization 58.2% (lane) and 52.8% (top) against starts of 58% and 52%; lane channels
9.99 to 10.04 um; SLVT 0.4% of the cells. Scan shift passes at both levels, and the
four-state runs on the RTL and on the final netlists pass.

Release runs
------------

Then, in the same checkout and on the same layouts, ``signoff run signoff/NAME.toml
--release`` at each level, each with an ``--out`` folder of its own (started 21:51:53
UTC, side by side, 4 and 8 threads)::

   SIGNOFF PASS fpi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults       (22:17:06, 25 minutes)
   SIGNOFF PASS peregrine_fpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (22:24:53, 33 minutes)

Both report ``release: true`` and nothing left out, with the same figures as the plain
runs (the record check passed again at both levels). The checkout's tracked files were
unchanged after all runs (``git status`` clean).

What is signed off, what is open
--------------------------------

Both levels are signed off by the sign-off command on the layouts of this run. Open,
in ``signoff/pending``:

* ``handoff`` ('tool:'): OpenSTA's ``write_timing_model`` writes arcs only against
  clocks defined on ports, so at 0e4bce1 the top's three ``func`` models have no arc on
  the 45 ports that the top times on ``clk_half`` or ``clk_quarter`` (``dac_skew_err``,
  19 ``scan_in``, 10 ``scan_out``); ``scripts/view_check.py`` fails on them, and this
  run's ``handoff`` step fails on that alone. After the release, handoff-3 adds measured
  arcs for the 35 inputs; the 10 outputs stay open.

No limit of the specification is eased and no exception lies among ``clk_core``,
``clk_half`` and ``clk_quarter`` (sign-off's exceptions check).

Rebuilding the views
--------------------

From a clean checkout of commit 0e4bce1, with the tools that the README names:

* ``make signoff`` builds both levels to GDS, runs the sign-off command at each level and
  the own checks, and ends with ``make handoff``.
* ``make handoff`` alone writes into ``build/handoff/``: each level's GDS (the top's with
  the lanes merged), the lane's LEF and the top's, the gate netlists, SPEF, and a timing
  model and an SDC for each mode (``func``, ``shift``) and corner (SS, TT, FF), each
  model in a session of its own (``doc/handoff.rst``).
* ``make layout-picture`` draws ``runs/release-1.0.png`` from the top's final database.
