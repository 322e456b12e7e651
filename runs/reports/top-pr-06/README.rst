Reports of top-pr-06
====================

Copies of the summaries that ``make signoff`` (step 2, the project's scripts) wrote in
``build/`` on the clean build of top-pr-06 (fresh clone at commit 7cac382; partition DEF sha256
ec5c60af3aa3, top DEF sha256 76b56c3bcac2), own extraction of the final DEFs.
The divider-phase, base-check and metal-only files hold the lines that those checks printed in
the make log; ``eco-top.txt`` and ``eco-partition.txt`` are the ECO stages' reports
(``build/tceq_top/reports/11_1_eco.eco.rpt``, ``build/tceq_sc/reports/10_1_eco.eco.rpt``).
