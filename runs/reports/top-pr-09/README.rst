Reports of top-pr-09
====================

Copies of the summaries that ``make signoff`` (step 3, the project's scripts) wrote in
``build/`` on the clean build of top-pr-09 (fresh clone at commit b50fa28; ECO'd partition DEF
sha256 31088fe53a45, top DEF sha256 8ff60bb512e6), own extraction of the final DEFs.
The reports read the ECO'd hierarchy (``make reports-eco1``: ``build/eco1/tceq_sc/final`` and
``build/eco1/tceq_top/final``); the four-state start reads the patched copy's RTL.
The base-check, divider-phase, spare-cell, ECO-test, equivalence and ``eco1-top-same`` files hold
the lines that those checks printed in the make log; ``eco-partition-eco1.txt`` is the ECO
stage's report (``build/eco1/tceq_sc/reports/11_eco.eco.rpt``); ``eco1_bench.txt`` holds the
lines of ``make test-eco1-bench``.
