release-1.1: make signoff from a clean checkout with the complete hand-off views
================================================================================

Release 1.1 is commit 93a3dfb. It holds the RTL, constraints
and flow of release 1.0 (0e4bce1) unchanged, and the hand-off model step of handoff-3
and handoff-5, with which every timing model carries an arc on each timed port. This
record gives one ``make signoff`` from a clean checkout of that commit and the release
runs of the sign-off command on its layouts.

The run
-------

A clone of 93a3dfb in a new folder, with ``build/`` a link to an empty folder, then
``SIGNOFF_JOBS=8 make signoff`` (started 23:36:24 UTC, 8 threads pinned in every flow
step). Its steps' own lines (``scripts/signoff.sh``)::

   signoff: pass lane_layout (00:17:59)                 the lane to GDS, 42 minutes
   signoff: pass lane_views (00:19:30)
   signoff: pass four_state_rtl: FOUR STATE CHECK PASS (00:19:36)
   signoff: pass lane_signoff: SIGNOFF PASS fpi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (00:34:03)
   signoff: pass scan_lane: SCAN SHIFT PASS (00:35:10)
   signoff: pass top_layout (01:27:35)                  the top to GDS, 68 minutes
   signoff: pass top_eco (02:16:17)                     49 minutes
   signoff: pass top_signoff: SIGNOFF PASS peregrine_fpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults (02:50:16)
   signoff: pass four_state_gates: FOUR STATE CHECK PASS (02:53:56)
   signoff: pass flat_timing: clock_figures: PASS (03:00:18)
   signoff: pass utilization (03:00:22)
   signoff: pass scan_top: SCAN SHIFT PASS (03:05:44)
   signoff: pass handoff (03:11:50)
   signoff: 13 passed, 0 failed                         3 hours 35 minutes in all

Every step passes, the hand-off among them. Its check::

   read_models: PASS peregrine_fpi_func_SS.lib: 885 arc sets, each of the 533 timed ports has an arc
   (all 12 models pass)
   view_check: peregrine_fpi_func_SS: 180 measured setup and hold values against the model's own, largest difference +0.000 ps (pcs_data[178] setup_rise); 1232 output table points, largest difference +0.000 ps (dac_data[9] rising_edge.cell_rise.6); arcs added for 35 inputs and 10 outputs
   view_check: largest difference in setup WNS: -3.3 ps (func FF)
   view_check: largest difference in hold WNS: +14.8 ps (func SS)
   view_check: PASS

The layouts are those of release-1.0: both levels' final netlists (``6_final.v``) and
DEF, the lane's views and the top's base layout are byte for byte the same files, and
the two GDS files of each level differ only in the time stamps of the library and cell
headers (read record by record: 7,820,294 records at the top and 3,123,396 in the lane,
no other difference). The build repeats at the pinned thread count.

Verdicts
--------

``fpi_lane``: **SIGNOFF PASS**, 28 checks passed. Setup +3.2 ps (func SS), hold +7.0 ps
(shift FF), clock-pin slew 29.6 ps, IR drop 0.20%, 6.95 mW, 0 router and 0 deck
violations.

``peregrine_fpi``: **SIGNOFF PASS**, 30 checks passed. Setup +35.0 ps (func SS), hold
+10.8 ps (shift FF), clock-pin slew 28.8 ps, port skew 33.6 ps, IR drop 0.64%,
120.8 mW, 0 router and 0 deck violations.

Own checks: flat timing of the routed hierarchy passes both modes at SS and FF (func SS
setup +37.0 ps, hold +20.9 ps; func FF hold +5.1 ps; shift FF hold +7.7 ps), and every
clock figure equals release-1.0's (``runs/release-1.0.rst``, the table of clock
figures). Scan shift passes at both levels, the four-state runs on the RTL and on the
final netlists pass, and utilization is 58.2% (lane) and 52.8% (top).

Release runs
------------

In the same checkout and on the same layouts, ``signoff run signoff/NAME.toml
--release -j 4`` at each level, each with an ``--out`` folder of its own: the lane's from
00:35:32 (after its plain run), the top's from 02:22:15 (after the ECO stage, beside the
plain run's top sign-off and own checks)::

   SIGNOFF PASS fpi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults       (01:00:56, 25 minutes)
   SIGNOFF PASS peregrine_fpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (03:26:57, 65 minutes)

Both report ``release: true`` and nothing left out, with the same figures as the plain
runs (the record check passed again at both levels). The checkout's tracked files were
unchanged after all runs (``git status`` clean).

What is signed off, what is open
--------------------------------

Both levels are signed off by the sign-off command on the layouts of this run, and the
project's own checks pass, the hand-off views' check among them. ``signoff/pending`` is
empty. No limit of the specification is eased and no exception lies among ``clk_core``,
``clk_half`` and ``clk_quarter`` (sign-off's exceptions check).

Rebuilding the views
--------------------

From a clean checkout of commit 93a3dfb, with the tools that the README names, ``make
signoff`` builds both levels to GDS, runs the sign-off command at each level and the own
checks, and ends with ``make handoff``, which writes every view into ``build/handoff/``
(``doc/handoff.rst``). ``make layout-picture`` draws the README's picture; it is the
picture of release 1.0, whose layout this is.
