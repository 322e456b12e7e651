top-pr-08: the clean build of release 1.2
=========================================

Inputs
------

1. A fresh clone of the repository at commit 6f6a599 with an empty build folder (a link made by
   hand to a new folder).
2. Command: ``make signoff`` (8 threads; the project's scripts 4): both levels to GDS with their
   ECO stages (both lists empty), the project's scripts, then the whole sign-off runs of the
   partition and of the top (``--record``). Started 01:55 UTC; 103.5 min in all, beside the
   DRC draws of drc-01 and a CI run on the same machine.
3. Layouts: partition ``build/tceq_sc/final/final.def`` sha256 4abe0cc19388, top
   ``build/tceq_top/final/final.def`` sha256 8ff60bb512e6: the recorded base of release 1.2
   (top-pr-07), reproduced byte for byte (``make base-check``).

Project's scripts
-----------------

All passed (``reports/top-pr-08/``):

=========================  =================  ===============================================
script                     result             figure
=========================  =================  ===============================================
base check                 4 of 4 sums        partition DEF and GDS, the top's base DEF and GDS
metal-only, top            2 of 2             37 layers equal; 41,720 components equal
ECO tests                  pass               the scene's refusal; the repair of a moved cell
spare cells                pass, 5 refusals   11 clusters on the partition's stage input
flat timing, partition     12 of 12           -
clock report, partition    20 of 20           -
crossings, partition       8 of 8             -
area, partition            3 of 3             60.0%, 24,129 instances, 168 spare cells (0.49%)
scan flush, partition      5 of 5             -
divider phase, partition   3 of 3 seeds       -
flat timing, top           56 of 56           setup +82.6 ps SS (``scan_out[8]``); hold +3.0 ps
                                              FF (ports), +5.1 ps register to register
clock report, top          34 of 34           skew 52.9 ps in clk_dsp, 89.6 ps clk_dsp to
                                              clk_half (SRAM pin), SS derated; insertion
                                              360.9 ps
crossings, top             36 of 36           worst hold +5.3 ps FF
area, top                  10 of 10           own 55.3%, 20,026 instances, 112 spare cells
                                              (0.38%); chip 213,058 instances
scan flush, top            37 of 37           33,459 flops on the chains
four-state start           1 of 1             -
divider phase, top         3 of 3 seeds       -
=========================  =================  ===============================================

Sign-off
--------

``signoff-sc-05.txt`` and ``signoff-top-05.txt`` are the whole runs; their lock line (not
applicable in the clone) is left out.

===========  =============================  ===========================================
level        verdict                        figures
===========  =============================  ===========================================
tceq_sc      SIGNOFF PASS, 26 checks        setup +190.0 ps SS, hold +3.9 ps FF; 9.946 mW;
                                            drop 0.18%
tceq_top     SIGNOFF PASS, 28 checks        setup +123.1 ps SS, hold +0.6 ps FF; 154.27 mW;
                                            drop VDD 0.975%, VSS 0.855%
===========  =============================  ===========================================

Hold buffers (``flow/diag/hold_census.tcl`` on top-pr-07's final databases, whose layouts these
equal): partition 541
(498 before scan inputs, 42 before register data); top 1,859 (884 before register data, 148
before scan inputs, 86 before SRAM inputs, the rest before logic inputs).
