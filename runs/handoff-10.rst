handoff-10: hand-off views of release 1.8
=========================================

1. Inputs: the layouts of the clean build top-pr-14 and its whole runs signoff-sc-11 and
   signoff-top-11; ``make handoff-1.8``, ``make handoff-timing-1.8`` and ``make
   test-handoff-readback`` in the working checkout at commit 933d9a7 (documents uncommitted) with
   ``build/`` linked to that build's folder.
2. ``make handoff-1.8``: 29 files and ``MANIFEST.txt`` in ``build/handoff``; against release 1.4
   (``flow/handoff/release-1.4.sums``, handoff-06): 9 equal, 20 changed, 0 new, 0 missing, 29 of 29
   as ``flow/handoff/release-1.8.expect`` states.
   Equal: the partition's layout, abstract, three timing models, netlist, parasitics and spare
   listing, and the top's abstract ``tceq_top.lef`` (release 1.3's byte for byte). Changed: the
   partition's six constraint files (figures with no test of the environment, release 1.7's
   generator), every other top file and the crossing table.
3. Drop-in: both abstracts keep release 1.3's outline and every signal pin (292 and 784).
4. Read-back: 29 of 29 files present; every constraint file sourced without
   ``TCEQ_DSP_PERIOD_PS``: func clk_dsp 1,110 ps, clk_half 2,220 ps; shift 10,000 ps; files 8 of 8.
5. ``make handoff-timing-1.8``: both levels pass against sign-off (ports_compare 1 of 1,
   compare_signoff 1 of 1, time_level 3 of 3 at each level). Hand-off timing against sign-off,
   func: partition setup SS 124.0 against 130.7 ps; top setup SS 94.6 against 106.4 ps, hold FF 8.1
   against 5.2 ps, output setup SS 160.8 against 206.0 ps (pessimistic by 45.2 ps).
6. ``make test-handoff-readback``: 6 of 6 damaged copies refused (a file at 1,250 ps and one that
   tests the environment among them).
