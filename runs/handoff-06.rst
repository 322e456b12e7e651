handoff-06: hand-off views of release 1.4
=========================================

Inputs
------

1. The layouts of the clean build top-pr-10: the grade's partition (DEF sha256 600f74964d47) and
   top (DEF sha256 708cdb6487aa, GDS 216f901e9fda), and the whole sign-off runs signoff-sc-07 and
   signoff-top-07.
2. Commands: ``make handoff`` and ``make handoff-timing`` in the working checkout at commit
   824b260 with ``build/`` linked to that build's folder (4 threads): 79 s and 27 s.
   ``make handoff`` writes the grade's top views (``build/g900/tceq_top/views``, one session a
   corner) and the crossing table of the grade's hierarchy first. Constraints are written at the
   grade's period (``TCEQ_DSP_PERIOD_PS=1110``).

Results
-------

1. ``make handoff``: 29 files and ``MANIFEST.txt`` in ``build/handoff/``; the read-back passed
   (tceq_sc 12 of 12, tceq_top 12 of 12, files 8 of 8).
2. Against release 1.3 (``flow/handoff/release-1.3.sums``), as ``MANIFEST.txt`` lists them:
   2 equal, 27 changed, 0 new, 0 missing.

======================================  =======  ===============================================
files                                   state    why
======================================  =======  ===============================================
``tceq_sc.lef``, ``tceq_top.lef``       equal    the same bytes as release 1.3's: outline and
                                                 every signal pin kept (``[frozen]`` tables,
                                                 drop-in below)
``tceq_sc.gds``, ``tceq_sc.v``,         changed  a new all-layer implementation at 1,110 ps
``tceq_sc.spef``, ``tceq_sc_*.lib``
``tceq_top.gds``, ``tceq_top.v``,       changed  a new all-layer implementation at 1,110 ps
``tceq_top.spef``, ``tceq_top_*.lib``
``tceq_sc.*.sdc``, ``tceq_top.*.sdc``   changed  the grade's clocks (clk_dsp 1,110 ps, clk_half
(12)                                             2,220 ps, clk_qtr 4,440 ps) and the budgets
                                                 resolved at the new clock pins
``tceq_sc.spares.txt``,                 changed  the grade's own spare cells: 12 clusters, 168
``tceq_top.spares.txt``                          cells (144 logic and flops, 24 ties) in the
                                                 partition, 8 clusters, 112 cells (96 and 16)
                                                 at the top; none used
``crossings.txt``                       changed  the crossing table of the grade's hierarchy
======================================  =======  ===============================================

3. Drop-in (``MANIFEST.txt``): ``tceq_sc.lef`` against release 1.3's partition DEF, outline
   56.376 x 110.7 um and 292 signal pins (name, direction, layer, shape) equal; ``tceq_top.lef``
   against release 1.3's top DEF, outline 238.896 x 271.62 um and 784 signal pins equal.
4. ``crossings.txt``, from sign-off's extraction of each level (the project's crossings report
   in top-pr-10 reads its own extraction): 36 of 36; worst setup +196.2 ps SS (clk_qtr to
   clk_dsp); worst hold +4.6 ps FF (the partitions' clk_half to clk_dsp), where the report of
   top-pr-10 reads +5.2 ps.
5. ``make handoff-timing``: each level timed in one session from the hand-off files alone,
   against its sign-off run's own figure for the same check, slack in ps (func; every mode and
   corner in the make log):

   ============  ============  ============  ========  ========  ==========
   level         check         mode, corner  hand-off  sign-off  difference
   ============  ============  ============  ========  ========  ==========
   ``tceq_sc``   setup         func, SS      124.0     130.7     -6.7
   ``tceq_sc``   hold          func, FF      4.7       4.3       +0.4
   ``tceq_sc``   output setup  func, SS      278.8     310.9     -32.1
   ``tceq_top``  setup         func, SS      159.5     174.1     -14.6
   ``tceq_top``  hold          func, FF      8.0       6.3       +1.7
   ``tceq_top``  output setup  func, SS      105.6     153.1     -47.5
   ============  ============  ============  ========  ========  ==========

   ``time_level: tceq_sc: 3 passed``, ``time_level: tceq_top: 3 passed``; the port sides of
   both levels agree with the generator's records (``ports_compare: 0 port sides differ``).
6. Timing from the hand-off files alone stays more pessimistic than sign-off in setup (up to
   58.1 ps at the top's outputs in shift, SS) and reads hold up to 1.7 ps more optimistic
   (the top, func at FF), as in release 1.3 (handoff-05: 2.9 ps).
