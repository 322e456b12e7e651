Reports of top-pr-14
====================

Copies of the summaries that ``make signoff-release18`` (step 2, the project's scripts) wrote in
``build/`` on the clean build of top-pr-14 (fresh clone at commit 933d9a7; partition DEF sha256
600f74964d47, release 1.4's; top DEF sha256 2479eba50d47), own extraction of the final DEFs, at the
grade's period of 1,110 ps (``make reports-g900``: ``build/g900/tceq_sc/final`` and
``build/g900/tceq_top/final``, insertion limits 528 and 634 ps, the tap store's
``fakeram7_64x256``); the four-state start reads the grade's copy of the RTL.
``scripts.txt`` holds the lines that the supply feed-point check, the partition's equivalence, the
ECO stage's refusal and repair, the spare cells, the partition's drop-in and the bench run of design
review K1 printed in the make log; ``divider_phase.txt`` those of the divider phase on the final
netlists; ``eco-top-g900.txt`` the top's ECO stage report.
The partition's own reports are release 1.4's (``reports/top-pr-10/``): its layout is the same, and
this build's partition summaries differ from them in their commit and date lines alone (and one
line of the area report, which lists the partition's LVT and SLVT instances).
