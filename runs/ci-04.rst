ci-04: make ci with the derivative's step
=========================================

Release 1.5 adds one step to ``make ci``: ``function-l256`` (the derivative's copy of the source,
``make l256-source``; the copy's model self-test; sign-off's lock, design and bench on
``signoff/tceq_top_l256.toml`` at 4 threads), a side step of ``tests/ci.mk``.

1. Run: ``.ci/run`` on a fresh clone of commit 8d6b870, an empty build folder in the clone,
   ``HOME`` set to an empty folder, and an environment of ``PATH``, ``PDK_ROOT``, ``PDK``,
   ``FLOW_HOME`` and ``PYTHON_EXE`` alone. The release runs of release 1.5 (``make release``, up to
   15 cores) ran on the machine at the same time.
2. Result: exit 0, 1,064 s (17.7 min), against CI's aim of 20 min and release 1.4's 14.9 min
   (ci-03, with nothing else running).
3. The new step's lines (first run): ``selftest: 9 passed, 0 failed`` (the copy's model, with the leaf-count
   test) and ``SIGNOFF PARTIAL tceq_top_l256 (not signed off): 2 passed; not applicable: lock``
   (design and bench; no lock folder beside the clone).
4. A second run on a fresh clone of commit 70c36c1 (release 1.5), the same environment, with
   nothing else heavy on the machine: exit 0, 796 s (13.3 min).
5. ``function-l256`` then took in the register checks around the derivative's bench
   (``make registers-l256``, 3.6 min alone at 4 threads). A run on a fresh clone of commit a4ad558:
   exit 0, 1,054 s (17.6 min), ending with those checks; with ``function-l256`` started before the
   partition's steps (commit 91300cd): exit 0, 1,025 s (17.1 min). Both with nothing else heavy on
   the machine.
6. Not measured: each step's own time inside the side-by-side run.
