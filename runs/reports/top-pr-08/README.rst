Reports of top-pr-08
====================

Copies of the summaries that ``make signoff`` (step 2, the project's scripts) wrote in
``build/`` on the clean build of top-pr-08 (fresh clone at commit 6f6a599; partition DEF sha256
4abe0cc19388, top DEF sha256 8ff60bb512e6), own extraction of the final DEFs.
The divider-phase, base-check, metal-only and spare-cell files hold the lines that those checks
printed in the make log; ``eco-top.txt`` and ``eco-partition.txt`` are the ECO stages' reports
(``build/tceq_top/reports/11_1_eco.eco.rpt``, ``build/tceq_sc/reports/10_1_eco.eco.rpt``), both
with empty lists in release 1.2.
