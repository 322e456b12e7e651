handoff-08: hand-off views of release 1.6
=========================================

Inputs
------

1. The layouts of the clean build top-pr-12: release 1.4's partition (DEF sha256 600f74964d47,
   GDS d776b234f97c) and the derivative's top with the eight-macro store (DEF sha256
   48a6e8551023, GDS f5f7a865a51d), and the whole sign-off runs signoff-sc-09 and signoff-top-09.
2. Commands: ``make handoff`` (``handoff-l256``) and ``make handoff-timing`` in the working
   checkout at commit 90c1bba with ``build/`` linked to that build's folder (4 threads): 59 s and
   21 s.
   ``make handoff`` writes the derivative's top views (``build/l256/tceq_top/views``, one session
   a corner) and the crossing table of its hierarchy first, at the grade's period.

Results
-------

1. ``make handoff``: 29 files and ``MANIFEST.txt`` in ``build/handoff_l256/``; the read-back
   passed (tceq_sc 12 of 12, tceq_top 12 of 12, files 1 of 1).
2. Against release 1.5 (``flow/handoff/release-1.5.sums``), each against its expected state and
   reason (``flow/handoff/release-1.6.expect``): 14 equal, 15 changed, 0 new, 0 missing; 29 of 29
   as expected.

======================================  =======  ===============================================
files                                   state    why
======================================  =======  ===============================================
``tceq_sc.*`` (layout, abstract,        equal    release 1.4's partition, placed unchanged in
timing models, netlist, parasitics,              both derivatives; the constraint files equal
spares, six constraint files)                    but for the header's commit
``tceq_top.gds``, ``.v``, ``.spef``,    changed  the top of release 1.6: eight fakeram7_256x32
``_ss/_tt/_ff.lib``, ``.spares.txt``             behind the store's clock gate, its own layout
                                                 and spare cells
``tceq_top.lef``                        changed  outline 235.008 x 289.170 um (release 1.5:
                                                 235.008 x 308.880 um); west and east pins 9.792
                                                 um lower; ports and their order release 1.4's
``tceq_top.*.sdc`` (six)                changed  port budgets resolved at the new tree
``crossings.txt``                       changed  the crossing table of the new layout
======================================  =======  ===============================================

3. Drop-in: the partition's abstract keeps release 1.3's outline (56.376 x 110.7 um) and its 292
   signal pins (``flow/handoff/dropin.py`` against ``signoff/frozen/tceq_sc_release13.txt``).
   The top is a drop-in for neither release 1.5 nor release 1.4: its outline is new.
4. ``make handoff-timing``: each level timed from the hand-off files alone passes its three
   checks; against sign-off, register setup at SS in func is 6.7 ps (partition) and 14.0 ps (top)
   pessimistic, hold within 0.4 ps (partition) and 2.6 ps (top, optimistic at FF), and the top's
   shift setup 48.0 ps pessimistic at SS.
