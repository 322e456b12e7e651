ci-08: make ci on release 1.8's code with the corrected derivative documents
============================================================================

1. Run: ``.ci/run`` on a fresh clone of commit dd7dda1 (release 1.8's code of 933d9a7; the
   interface's and the integration notes' derivative sections corrected), an empty build folder
   in the clone, ``HOME`` set to an empty folder, an environment of ``PATH``, ``TERM``,
   ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` alone.
2. Result: exit 0, 1,017 s (17.0 min), against CI's aim of 20 min (ci-07: 852 s on the same code).
3. The log's FAIL lines are the refusals that the tests expect (a damaged floorplan, wrong flow
   settings, the K1 faults), each followed by the test's PASS.
4. Later commits change documents and records only; CI was not run on them.
