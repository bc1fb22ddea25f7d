ci-15: CI on the documents of release 1.4
=========================================

``.ci/run`` from a clean clone of commit de5e8cc, with an empty ``HOME`` and an empty
``build/``, beside the ECO stage of run eco1-equiv-3 (4 threads). Since ci-14 only
documents, a run record, a sign-off configuration's comment and ``scripts/pin_frame.tcl``
(which CI does not run) changed.

Result: ``17 passed, 0 failed``, ``real 14m15.231s``. Every step passed, among them
``eco2_function`` (lock, design, bench of release 1.4), ``preset_probe``
(``preset_probe: PASS``), ``top_function_1228`` and the cases' regeneration (``cases:
build/ci/cases equals tests/cases``). The clone could not reach the locked files, so the
lock check was not applicable in the sign-off steps.
