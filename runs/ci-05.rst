ci-05: make ci with the store's refusal test
============================================

Release 1.6 adds ``test-store-leaves`` to CI's ``function-l256`` (after the bench run, before the
register checks around the derivative's bench): a copy of the derivative's RTL at ``LEAF_BITS`` = 9
refused by gatesyn and Verilator, and the copy at 8 taken by both.

1. Run: ``.ci/run`` on a fresh clone of commit 6ae0c67, an empty build folder in the clone,
   ``HOME`` set to an empty folder, and an environment of ``PATH``, ``PDK_ROOT``, ``PDK``,
   ``FLOW_HOME`` and ``PYTHON_EXE`` alone, with nothing else heavy on the machine.
2. Result: exit 0, 697 s (11.6 min), against CI's aim of 20 min (ci-04: 1,025 s at commit 91300cd,
   on a machine of the same kind).
3. The new step's lines: ``refused ... in gatesyn`` and ``... in verilator`` with the wrapper's
   message ``tceq_tap_ram: 512 leaves, the fakeram7_256x32 holds 256 words``, both tools taking
   the copy at 8, then ``STORE LEAVES PASS``; the derivative's lock, design and bench on the
   eight-macro store (``SIGNOFF PARTIAL tceq_top_l256``: 2 passed, lock not applicable) and
   ``REGISTER CHECKS PASS`` on its bench.
4. A second run on a fresh clone of commit 9ed1d7d (release 1.6), the same environment, with
   nothing else heavy on the machine: exit 0, 804 s (13.4 min).
5. Not measured: each step's own time inside the side-by-side run; why the whole run took 4 to 5.5 min
   less than ci-04 on an unchanged flow lane.
