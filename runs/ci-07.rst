ci-07: make ci with the grade's repairs
=======================================

1. Run: ``.ci/run`` on a fresh clone of commit ce9e653 (release 1.8's code of 933d9a7 and its
   records), an empty build folder in the clone, ``HOME`` set to an empty folder, an environment of
   ``PATH``, ``TERM``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` alone.
2. Result: exit 0, 852 s (14.2 min), against CI's aim of 20 min (ci-06: 872 s).
3. New in ``function-g900``: the grade's top bench (design and bench, 2 checks passed),
   ``make test-g900-repairs-bench`` (TEST G900 REPAIRS BENCH PASS), ``make test-reset-sync-g900``
   (``reset-sync: PASS``, 2,952 registers) and ``make test-reset-sync-refuse-g900`` (release 1.4's
   copy refused, ``reset-sync refuse: PASS``).
4. Later commits change documents and records only; CI was not run on them.
