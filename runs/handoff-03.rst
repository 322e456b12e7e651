handoff-03: hand-off views of release 1.1
=========================================

Inputs
------

1. The layouts of the clean build top-pr-06 (partition DEF sha256 ec5c60af3aa3, top DEF sha256
   76b56c3bcac2) and its whole sign-off runs signoff-sc-04 and signoff-top-04.
2. Commands, at commit f7fa2c7 in the working checkout with ``build/`` linked to that build's
   folder: ``make handoff`` (the top's views, each corner in a session of its own, the crossing
   report, the collection, the comparison with release 1.0 and the read-back), then ``make
   handoff-timing``; 4 min 15 s in all (4 threads).

Results
-------

1. ``make handoff``: 27 files and ``MANIFEST.txt`` in ``build/handoff/``; the read-back passed
   (12 of 12 on each level, and the folder's own check).
2. Against release 1.0 (``flow/handoff/release-1.0.sums``), as ``MANIFEST.txt`` lists them:

   =====================================================  =========
   files                                                  state
   =====================================================  =========
   the partition's 13 files: layout, abstract, netlist,   equal
   parasitics, three timing models, six constraint files
   ``tceq_top.v``, ``tceq_top.lef``                       equal
   ``tceq_top.gds``, ``tceq_top.spef``, ``tceq_top_ss``,  changed
   ``_tt``, ``_ff.lib``
   the top's six constraint files                         changed
   ``crossings.txt``                                      changed
   =====================================================  =========

   The top's constraint files change in their figures only: each port budget's clock arrival
   comes from the layout, whose clock wires the ECO's router moved by up to 0.4 ps. The crossing
   table names the new layout. The top's abstract is equal: the ECO adds metal under its
   obstructions.
3. ``make handoff-timing``: each level timed in one session from the hand-off files alone,
   against its sign-off run, slack in ps:

   =============  ==========  ==========  ==========
   check          hand-off    sign-off    difference
   =============  ==========  ==========  ==========
   top setup SS   255.4       269.7       -14.3
   top hold FF    8.1         5.1         +3.0
   top hold FF,   6.6         4.7         +1.9
   shift
   sc setup SS    250.9       261.7       -10.8
   =============  ==========  ==========  ==========

   As in handoff-02: the flow's extraction gives the hand-off less setup slack, and its output
   budgets count as the router's timer does (top output setup at SS 276.6 against 321.9).
   Port by port, the generated constraints and the committed ones agree (ports_compare, both
   levels: 0 port sides differ).
