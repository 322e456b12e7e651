ci-06: make ci with the reset-synchronizer check
================================================

1. Run: ``.ci/run`` on a fresh clone of commit 4b96021, an empty build folder in the clone,
   ``HOME`` set to an empty folder, an environment of ``PATH``, ``TERM``, ``PDK_ROOT``,
   ``FLOW_HOME`` and ``PYTHON_EXE`` alone.
2. Result: exit 0, 872 s (14.5 min), against CI's aim of 20 min (ci-05: 804 s).
3. New in ``function-l256``: ``make test-reset-sync`` (``reset-sync: PASS``) and ``make
   test-reset-sync-refuse`` (release 1.6's copy refused, ``reset-sync refuse: PASS``); the
   derivative's bench with the frames checks in run ``reenable``.
4. Later commits change documents and records only; CI was not run on them.
