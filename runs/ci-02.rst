ci-02: make ci with release 1.3's partition configuration
=========================================================

Release 1.3 adds one step to ``make ci``: ``function-sc-eco1`` (``make eco1-source``; sign-off's
lock, design, bench, coverage and mutants on ``signoff/tceq_sc_eco1.toml`` at 4 threads; then
``make test-eco1-bench``), a side step of ``tests/ci.mk`` beside release 1.2's
``function-sc``.

1. Run: ``.ci/run`` on a fresh clone of commit 421f245, an empty build folder in the clone, and
   ``HOME`` set to an empty folder. Nothing else heavy ran on the machine (15 cores, 47 GB);
   the release runs had ended.
2. Result: exit 0, 1,112 s (18.5 min), against CI's aim of 20 min and release 1.2's 18.0 min
   (ci-01, run 3).
3. The new step's lines: ``SIGNOFF PARTIAL tceq_sc_eco1 (not signed off): 4 passed; not
   applicable: lock`` (no lock folder beside the clone), ``TEST ECO1 BENCH PASS`` with
   ``save_adapt: 8 saves, 32 beats compared with the model's taps at each save's E0``.
4. Not measured: the new step's own time inside the side-by-side run (the steps print in one
   piece at their end, without times).
