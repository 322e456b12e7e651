top-pr-10: the clean build of release 1.4
=========================================

Inputs
------

1. A fresh clone of the repository at commit 824b260 with an empty build folder (a folder of the
   clone, made by make).
2. Command: ``make signoff`` (8 threads; the project's scripts 4): the grade's copy of the RTL,
   both levels of the grade at 1,110 ps from synthesis to the final layout
   (``make g900-layouts``), the project's scripts on them (``make signoff-scripts-g900``), then
   the whole sign-off runs of ``tceq_sc_g900`` and ``tceq_top_g900`` (``--record``).
   59 min in all (13:33 to 14:33 UTC): layouts 15.5 min (13:33 to 13:49), the project's
   scripts 17 min (13:49 to 14:06), the partition's sign-off 9 min, the top's 18 min.
   Nothing else ran on the machine (15 cores, 47 GB).
3. A first clean build at commit 693babe (documents only differ from 824b260) reached the same
   layouts and the partition's SIGNOFF PASS; its machine was replaced during the top's sign-off,
   and none of its files are kept. This build replaces it under the same name.
4. Layouts:

==========================================  ============  ============================================
file                                        sha256        against
==========================================  ============  ============================================
``build/g900/tceq_sc/final/final.def``      600f74964d47  the grade's build at 1,110 ps (g900-03):
                                                          equal
``build/g900/tceq_sc/final/final.gds``      d776b234f97c  -
``build/g900/tceq_top/final/final.def``     708cdb6487aa  the grade's build with release 1.3's pins:
                                                          equal
``build/g900/tceq_top/final/final.gds``     216f901e9fda  the same build: equal
==========================================  ============  ============================================

Project's scripts
-----------------

All passed (``reports/top-pr-10/``), at the grade's period of 1,110 ps where a script times a
path:

=========================  =================  ===============================================
script                     result             figure
=========================  =================  ===============================================
supply feed points         equal              ``signoff/tceq_top.supply.toml`` against the
                                              power stage
equivalence, partition     2 of 2             the grade's RTL to synthesis; synthesis to the
                                              placement repair's netlist
ECO tests                  pass               one refused change; the repair of a moved cell
spare cells                pass, 5 refusals   11 clusters on the partition's stage input;
                                              the top's 8 clusters (0.467% of cell area)
drop-in                    pass, 2 refusals   292 signal pins and the outline equal to
                                              release 1.3's; a pin moved by 0.1 um and a
                                              wider outline refused
K1 bench run               pass, 4 faults     ``save_reset`` at 1.25 and 1.11 ns: 25 resets
                                              each; each fault fails it
flat timing, partition     12 of 12           -
clock report, partition    20 of 20           -
crossings, partition       8 of 8             -
area, partition            3 of 3             59.7%, 23,981 instances, 168 spare cells (0.49%)
scan flush, partition      5 of 5             -
divider phase, partition   3 of 3 seeds       -
flat timing, top           56 of 56           setup +121.3 ps SS (clk_dsp), +123.9 ps
                                              register to register; hold +5.0 ps FF
clock report, top          34 of 34           insertion 368.2, 370.3 and 341.9 ps (clk_dsp,
                                              clk_half, clk_qtr); skew 48.8 ps in clk_dsp,
                                              78.3 ps clk_dsp to clk_half, 92.5 ps in
                                              clk_half (SRAM pin), SS derated
crossings, top             36 of 36           worst setup +185.8 ps SS, worst hold +5.2 ps FF
area, top                  10 of 10           own 55.6%, 20,587 instances, 112 spare cells
                                              (0.38%); chip 212,435 instances
scan flush, top            37 of 37           -
four-state start           1 of 1             the grade's copy of the RTL
divider phase, top         3 of 3 seeds       -
=========================  =================  ===============================================

Sign-off
--------

``signoff-sc-07.txt`` and ``signoff-top-07.txt`` are the whole runs; their lock line (not
applicable in the clone) is left out, and the release runs in the working checkout show lock
passing.

=============  =============================  ===========================================
level          verdict                        figures
=============  =============================  ===========================================
tceq_sc_g900   SIGNOFF PASS, 28 checks        setup +130.7 ps SS, hold +4.3 ps FF;
                                              11.161 mW; drop VDD 0.145%, VSS 0.223%;
                                              frozen 3 of 3; faults 6 of 6; goal
                                              ``period_ns`` 1.11
tceq_top_g900  SIGNOFF PASS, 29 checks        setup +153.1 ps SS, hold +6.3 ps FF;
                                              170.26 mW; 50,450 Mb/s; 3.3749 pJ/bit; drop
                                              VDD 1.132%, VSS 0.960%; frozen 3 of 3; goals
                                              5 of 5; levels 1 of 1 (the partition's run)
=============  =============================  ===========================================

1. Headroom (README, State, targets of the grade), from the sign-off slack at SS: the partition's worst
   func setup path would meet down to a clk_dsp period of 979 ps (1,110 less 130.7 ps), the
   top's to 957 ps (1,110 less 153.1 ps). The estimate moves every path with the period; the
   top's worst path ends at ``scan_out[8]``, whose budget is 40% of the period, so that path
   alone would meet down to 855 ps.
2. Not run in this build: ``make handoff``, ``make handoff-timing`` and ``make release``, which
   followed on the same build folder in the working checkout (runs record handoff-06,
   ``release-1.4-*.txt``).
3. Against the first clean build at 693babe: the same layouts, project reports (but for their
   commit line and run times) and the partition sign-off's checks and figures line.
