handoff-07: hand-off views of release 1.5
=========================================

Inputs
------

1. The layouts of the clean build top-pr-11: release 1.4's partition (DEF sha256 600f74964d47,
   GDS d776b234f97c) and the derivative's top (DEF sha256 c5cbd75333a9, GDS 6d107f2fc21a), and the
   whole sign-off runs signoff-sc-08 and signoff-top-08.
2. Commands: ``make handoff`` (``handoff-l256``) and ``make handoff-timing`` in the working
   checkout at commit 6ccf43d with ``build/`` linked to that build's folder (4 threads): 108 s and
   about 30 s.
   ``make handoff`` writes the derivative's top views (``build/l256/tceq_top/views``, one session
   a corner) and the crossing table of its hierarchy first, at the grade's period.

Results
-------

1. ``make handoff``: 29 files and ``MANIFEST.txt`` in ``build/handoff_l256/``; the read-back
   passed (tceq_sc 12 of 12, tceq_top 12 of 12, files 1 of 1).
2. Against release 1.4 (``flow/handoff/release-1.4.sums``), each against its expected state and
   reason (``flow/handoff/release-1.5.expect``): 14 equal, 15 changed, 0 new, 0 missing; 29 of 29
   as expected.

======================================  =======  ===============================================
files                                   state    why
======================================  =======  ===============================================
``tceq_sc.*`` (layout, abstract,        equal    release 1.4's partition, placed unchanged; the
timing models, netlist, parasitics,              constraint files equal but for the header's
spares, six constraint files)                    commit
``tceq_top.gds``, ``.v``, ``.spef``,    changed  the derivative's top: the 256x256, 256 leaf
``_ss/_tt/_ff.lib``, ``.spares.txt``             valid bits, its own layout and spare cells
``tceq_top.lef``                        changed  new outline 235.008 x 308.880 um and pin places;
                                                 ports and their order are release 1.4's
``tceq_top.*.sdc`` (six)                changed  port budgets resolved at the derivative's tree
``crossings.txt``                       changed  the derivative's crossing table
======================================  =======  ===============================================

3. Drop-in: the partition's abstract keeps release 1.3's outline (56.376 x 110.7 um) and its 292
   signal pins (``flow/handoff/dropin.py`` against ``signoff/frozen/tceq_sc_release13.txt``).
   The top is no drop-in for release 1.4: its outline is new.
4. ``make handoff-timing``: each level timed from the hand-off files alone passes its three
   checks; against sign-off, register setup is 6.7 ps (partition) and 6.4 ps (top) pessimistic
   at SS in func, hold within 0.5 ps, and the top's shift setup 30.1 ps pessimistic at SS.
