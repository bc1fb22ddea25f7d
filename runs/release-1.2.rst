release-1.2: ECO 1 from a clean checkout, and the release runs
==============================================================

Release 1.2 is commit ec5a265: release 1.1's lane, and release 1.1's top with ECO 1, the
integrator preset (``SKEW_LOAD``, run eco1-1). This record gives one ``make signoff``
from a clean checkout of that commit and ``signoff run --release`` on the lane and on
the ECO top, on the layouts that it built.

How it was run
--------------

A clone of ec5a265 in a new folder, with ``build/`` a link to a copy of the build folder
of this session, which held release 1.1's clean build (record release-1.1) and the ECO
stage of run eco1-1. ``scripts/source_dates.py`` gave every unchanged source the date
recorded with its content, so that the flow redid only the stages whose inputs changed:

=======================  ====================================================================
Stage                    In this run
=======================  ====================================================================
lane and top layouts     up to date: the folder held them from release 1.1's clean build
(release 1.1)            (record release-1.1, commit 93a3dfb), whose ``rtl/``,
                         ``constraints/`` and flow scripts have the same content here
lane views               up to date
top's timing ECO stage   up to date
ECO 1 synthesis          up to date (run eco1-1, the same patched sources)
ECO 1 plan and stage     run again: the plan named its netlists by their full path, which the
                         new folder changed, so the edit, repair, route, final report and GDS
                         steps ran in this checkout (11:26 to 12:07)
=======================  ====================================================================

The ECO stage's second run gives run eco1-1's layout exactly: ``6_final.v``,
``6_final.def`` and ``6_1_fill.sdc`` are equal byte for byte, ``6_final.spef`` differs
in its date line alone, the GDS has the same size, and the stage's record (cells added,
removed and moved, nets routed) is equal. The routing passes gave the same violation
counts (951, 250, 206, 23, 0). Commit 68be164, after this release, names the netlists
without their folder, so that a checkout elsewhere keeps the stage.

Then, with ``SIGNOFF_JOBS=4``::

   make signoff

and, beside it, once the lane's sign-off and the ECO layout had their verdicts::

   signoff run signoff/fpi_lane.toml --release -j 3 --out build/signoff-release/fpi_lane
   signoff run signoff/peregrine_fpi_eco1.toml --release -j 3 --out build/signoff-release/peregrine_fpi_eco1

Verdicts
--------

``make signoff`` started at 11:25 UTC and ran beside the two release runs.

=====================================  =================================================================
Step or run                            Result
=====================================  =================================================================
``lane_signoff``                       ``SIGNOFF PASS fpi_lane``: 27 passed (lock not applicable: the
                                       clone had no copy of the locked files beside it at that time)
``top_signoff`` (release 1.1's top)    ``SIGNOFF PASS peregrine_fpi``: 30 passed, 77 minutes
``eco1_signoff``                       ``SIGNOFF OPEN peregrine_fpi_eco1``: 30 passed; open: equiv
``eco1_undecided``                     pass: the 32 CRC registers equal on the ECO layout
``--release`` on ``fpi_lane``          ``SIGNOFF PASS fpi_lane``: 28 passed, lock among them, 37 min
``--release`` on the ECO top           ``SIGNOFF FAIL peregrine_fpi_eco1``: 30 passed; failed: equiv
                                       (the release bars take no open item), 136 minutes
own checks on the ECO layout           pass: scan shift, four-state on both RTLs and the ECO netlist,
                                       flat timing and clock figures, utilization, hand-off views;
                                       ``signoff: 18 passed, 0 failed``, 2 hours 58 minutes in all
=====================================  =================================================================

The ECO top's one open item is the equivalence check's (``signoff/pending``)::

   ERROR equiv        5 of 6 items passed
           error registers: 32 of 1610 registers' next states are undecided: u_latency_buffer.u_deframer.crc_q[0], ... [open: tool: ...]

Figures
-------

=====================================  ====================  ==============================
Figure                                 ``fpi_lane``          ECO top
=====================================  ====================  ==============================
Setup slack, SS                        +3.2 ps               +24.8 ps (func)
Hold slack                             +7.0 ps (FF)          +10.8 ps (shift, FF)
IR drop                                0.20%                 0.64%
Power (workload, SS)                   6.95 mW               120.8 mW
Coverage, lines and branches           100%, 100%            100%, 100%
Mutants, all and control               30/30, 18/20          29/30, 19/20
``cells_added``, ``cells_removed``     .                     307, 152
``cells_resized``, ``cells_moved``     .                     0, 0
``nets_rerouted``                      .                     660
=====================================  ====================  ==============================

What stays open
---------------

* ``peregrine_fpi_eco1:equiv:registers`` (``tool:``). The ECO top is not signed off, and
  its release run cannot pass while the row stands.
* The ECO's new cells hang on the register outputs that feed them. One of them,
  ``rst_half_sync_n``, drives the new cones from the clock unit, so its net now reaches
  the top strip (144 ps of slew at SS), and flat timing of the hierarchy keeps +3.1 ps
  on the paths into the lanes' ``clk_half`` ports (release 1.1: +66.1 ps). Sign-off's
  own setup slack of the top fell from +79.9 to +24.8 ps on a path from the same register.
  Both pass.

  Correction (record eco1-2). +79.9 ps was that path's slack at release 1.1, not the
  top's worst. Release 1.1's sign-off setup slack of the top was +35.0 ps (record
  release-1.1), so the top's worst setup fell from +35.0 to +24.8 ps.
* The stage's hold repair used HB4xp67, a cell that the flow's ``DONT_USE_CELLS`` keeps
  from the resizer, because the stage does not apply that list.
* A second write of the lane's views from the same layout gave other related pins in the
  slow view (make lane-views now writes them only when their inputs change). Why the
  writer varies was not looked into.

  Correction (record lane-views-1). Writing the view again from the same layout does
  not change a related pin. Such a write lists ``scan_en``'s four timing groups (setup
  and hold against ``clk_core`` and ``clk_half``) in another order, with equal values,
  and a line diff shows that as changed ``related_pin`` lines. What does change the view
  is the latency query that ``write_views.tcl`` runs before ``write_timing_model``.
  Without it, the clock-to-output arcs of all 34 outputs come out 7.5 to 19.6 ps too
  fast at SS.

Rebuilding
----------

Release 1.1: a checkout of commit 93a3dfb, then ``make signoff`` (record release-1.1).
Release 1.2: a checkout of commit ec5a265 or later, then ``make signoff``, which builds
release 1.1's layouts first and then ECO 1, and ``signoff run signoff/fpi_lane.toml
--release`` and ``signoff run signoff/peregrine_fpi_eco1.toml --release``. ``make
handoff`` writes the lane's views and the ECO top's.

