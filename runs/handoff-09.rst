handoff-09: hand-off views of release 1.7
=========================================

1. Inputs: the layouts of the clean build top-pr-13 and its whole runs signoff-sc-10 and
   signoff-top-10; ``make handoff`` and ``make handoff-timing`` in the working checkout at commit
   4b96021 with ``build/`` linked to that build's folder.
2. ``make handoff``: 29 files and ``MANIFEST.txt``; against release 1.6 (``flow/handoff/release-1.6.sums``,
   from ``make handoff`` at 58fb8ca on release 1.6's layouts): 9 equal, 20 changed, 0 new, 0 missing,
   29 of 29 as ``flow/handoff/release-1.7.expect`` states.
3. Read-back: every constraint file sourced without ``TCEQ_DSP_PERIOD_PS``; func clk_dsp 1,110 ps,
   clk_half 2,220 ps, clk_qtr 4,440 ps, hclk 4,000 ps; shift 10,000 ps; tceq_sc 12 of 12, tceq_top
   12 of 12, files 8 of 8.
4. ``make handoff-timing``: both levels pass against sign-off (compare_signoff 1 of 1, time_level 3
   of 3 at each level).
5. Refusals on the working build (l256-04): ``make test-handoff-readback-l256`` 6 of 6 refused (a
   func file at 1,250 ps, one that tests the environment among them); ``make
   test-handoff-constraints-l256`` 5 of 5.
