ci-13 and ci-14: CI on ECO 2
============================

``.ci/run`` was run from clean clones with an empty ``HOME`` and an empty ``build/``,
beside the layout and sign-off runs of top-eco2-1 and top-1228-3. Since ci-12,
``scripts/ci.sh`` builds ``make eco2-source``, runs ``signoff/peregrine_fpi_eco2.toml
--only lock,design,bench`` (step ``eco2_function``) in place of ECO 1's configuration,
the integrator probe on release 1.4's RTL, and synthesizes release 1.4's top
(``make top-eco2-synth``) for its early check.

ci-13, commit d56936d: ``16 passed, 1 failed``. The integrator probe judged each
``clk_half`` edge with the skew loop's enable input, on which ECO 2 no longer steps, and
the skew_preset run's new part turns the loop on and off in the middle of a quarter
period::

   [65403.864 ns] skew_preset: MISMATCH preset probe: integrator 4900 after a clk_half edge without a load, expected 4800
   ci: FAIL preset_probe

The probe now reads ``step_enable_q`` (``eco/eco2/tb.patch``, commit 35f83a2).

ci-14, commit 35f83a2: ``17 passed, 0 failed``, ``real 12m39.078s``. Every step passed,
among them ``eco2_function`` (lock, design, bench of release 1.4), ``preset_probe``
(``preset_probe: PASS``), ``top_function_1228`` and the cases' regeneration
(``cases: build/ci/cases equals tests/cases``). The clone could not reach the locked
files, so the lock check was not applicable in the sign-off steps.
