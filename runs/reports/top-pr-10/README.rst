Reports of top-pr-10
====================

Copies of the summaries that ``make signoff`` (step 2, the project's scripts) wrote in
``build/`` on the clean build of top-pr-10 (fresh clone at commit 824b260; partition DEF sha256
600f74964d47, top DEF sha256 708cdb6487aa), own extraction of the final DEFs, at the grade's
period of 1,110 ps (``make reports-g900``: ``build/g900/tceq_sc/final`` and
``build/g900/tceq_top/final``, insertion limits 528 and 634 ps); the four-state start reads the
grade's copy of the RTL.
The divider-phase, spare-cell, ECO-test, supply and equivalence, drop-in and K1 files hold the
lines that those checks printed in the make log; ``eco-partition-g900.txt`` and
``eco-top-g900.txt`` are the ECO stages' reports (both pass the database through: every scene
met).
