ci-03: make ci with the grade's step
====================================

Release 1.4 adds one step to ``make ci``: ``function-g900`` (the grade's copy of the source;
sign-off's lock and design on ``signoff/tceq_sc_g900.toml`` and ``signoff/tceq_top_g900.toml`` at
4 threads; then ``make test-g900-k1``, the partition bench run ``save_reset`` at 1.25 and 1.11 ns
and its four faults), a side step of ``tests/ci.mk``.

1. Run: ``.ci/run`` on a fresh clone of commit c25ccf1 (release 1.4), an empty build folder in the
   clone, ``HOME`` set to an empty folder, and an environment of ``PATH``, ``PDK_ROOT``,
   ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` alone. Nothing else heavy ran on the machine (15
   cores, 47 GB); the release runs had ended.
2. Result: exit 0, 896 s (14.9 min), against CI's aim of 20 min and release 1.3's 18.5 min
   (ci-02, on the machine before this one).
3. The new step's lines: ``SIGNOFF PARTIAL tceq_sc_g900 (not signed off): 1 passed; not
   applicable: lock`` and the same for ``tceq_top_g900`` (no lock folder beside the clone),
   ``copy at 1.25 ns: exit 0, BENCH PASS, 25 resets``, ``copy at 1.11 ns: exit 0, BENCH PASS, 25
   resets``, each of the four faults ``BENCH FAIL``, ``TEST G900 K1 PASS``.
4. Not measured: the new step's own time inside the side-by-side run (the steps print in one
   piece at their end, without times).
