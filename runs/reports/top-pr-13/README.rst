Reports of top-pr-13
====================

Copies of the summaries that ``make signoff`` (step 2, the project's scripts) wrote in
``build/`` on the clean build of top-pr-13 (fresh clone at commit f1adaa5; partition DEF sha256
600f74964d47, release 1.4's; top DEF sha256 fbda3aaf30db), own extraction of the final DEFs, at the
grade's period of 1,110 ps (``make reports-l256``: ``build/g900/tceq_sc/final`` and
``build/l256/tceq_top/final``, insertion limits 528 and 634 ps, the tap store's eight
``fakeram7_256x32``); the four-state start reads the derivative's copy of the RTL.
``scripts.txt`` holds the lines that the supply feed-point check, the spare cells, the floorplan
check and the partition's drop-in printed in the make log, and ``divider_phase.txt`` those of the
divider phase on the final netlists.
The partition's own reports are release 1.4's (``reports/top-pr-10/``): its layout is the same.
