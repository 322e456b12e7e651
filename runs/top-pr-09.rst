top-pr-09: the clean build of release 1.3
=========================================

Inputs
------

1. A fresh clone of the repository at commit b50fa28 with an empty build folder (a link made by
   hand to a new folder).
2. Command: ``make signoff`` (8 threads; the project's scripts 4): release 1.2's layouts of both
   levels and the top's base, the ECO (``flow/eco1.mk``), the project's scripts on the ECO'd
   hierarchy, then the whole sign-off runs of ``tceq_sc_eco1`` and ``tceq_top_eco1``
   (``--record``). 98 min in all (06:08 to 07:46 UTC), beside sign-off groups of the same ECO on
   release 1.2's build (runs record eco-02).
3. Layouts:

==========================================  ============  ============================================
file                                        sha256        against
==========================================  ============  ============================================
``build/tceq_sc/final/final.def``           4abe0cc19388  1.2's recorded base (``make base-check``)
``build/tceq_sc/final/final.gds``           7c3526eedf9e  1.2's recorded base
``build/tceq_top/base/final/final.def``     8ff60bb512e6  1.2's recorded base
``build/tceq_top/base/final/final.gds``     d8cd0a1bb417  1.2's recorded base
``build/eco1/tceq_sc/final/final.def``      31088fe53a45  the ECO on release 1.2's build: equal
``build/eco1/tceq_sc/final/final.gds``      b0184d4ac11c  the ECO on release 1.2's build: equal
``build/eco1/tceq_top/final/final.def``     8ff60bb512e6  1.2's base (``make eco1-top-same``)
``build/eco1/tceq_top/final/final.gds``     fafad9fa9ceb  the ECO on release 1.2's build: equal
==========================================  ============  ============================================

Project's scripts
-----------------

All passed (``reports/top-pr-09/``), on the ECO'd hierarchy where a script reads a layout:

=========================  =================  ===============================================
script                     result             figure
=========================  =================  ===============================================
base check                 4 of 4 sums        partition DEF and GDS, the top's base DEF and GDS
top against its base       equal; refusal     ``eco1-top-same``; a moved cell is refused
equivalence of the ECO     2 of 2             patched RTL to synthesis; synthesis to the
                                              ECO'd final netlist
ECO tests                  pass               the scene's refusal; the repair of a moved cell
spare cells                pass, 5 refusals   11 clusters on the partition's stage input
new bench run              pass               fails on 1.2's RTL (29 beats), passes on the
                                              patched copy (8 saves, 32 beats)
flat timing, partition     12 of 12           -
clock report, partition    20 of 20           -
crossings, partition       8 of 8             -
area, partition            3 of 3             60.0%, 24,129 instances, 168 spare cells (0.49%)
scan flush, partition      5 of 5             -
divider phase, partition   3 of 3 seeds       -
flat timing, top           56 of 56           setup +83.4 ps SS (``scan_out[8]``); hold +3.4 ps
                                              FF (ports), +5.1 ps register to register
clock report, top          34 of 34           skew 53.0 ps in clk_dsp, 89.6 ps clk_dsp to
                                              clk_half (SRAM pin), SS derated; insertion
                                              360.9 ps
crossings, top             36 of 36           worst hold +5.3 ps FF
area, top                  10 of 10           own 55.3%, 20,026 instances, 112 spare cells
                                              (0.38%); chip 213,058 instances
scan flush, top            37 of 37           33,459 flops on the chains
four-state start           1 of 1             the patched copy's RTL
divider phase, top         3 of 3 seeds       -
=========================  =================  ===============================================

Against top-pr-08 (release 1.2), flat timing of the top moved by +0.8 ps in setup (82.6 to
83.4 ps) and its worst hold by +0.4 ps (3.0 to 3.4 ps, now func at FF): the ECO'd partition's
extraction differs from 1.2's only on the seven rerouted nets. Every other figure is unchanged.

Sign-off
--------

``signoff-sc-06.txt`` and ``signoff-top-06.txt`` are the whole runs; their lock line (not
applicable in the clone) is left out, and the release runs in the working checkout show lock
passing.

=============  =============================  ===========================================
level          verdict                        figures
=============  =============================  ===========================================
tceq_sc_eco1   SIGNOFF PASS, 28 checks        setup +190.0 ps SS, hold +3.9 ps FF; 9.946 mW;
                                              drop 0.18%; frozen 5 of 5; faults 3 of 3
tceq_top_eco1  SIGNOFF PASS, 29 checks        setup +123.1 ps SS, hold +0.6 ps FF; 154.27 mW;
                                              drop VDD 0.975%, VSS 0.855%; frozen 4 of 4;
                                              levels 1 of 1 (the partition's run)
=============  =============================  ===========================================

1. The partition's power is 1.2's to 0.0001 mW: the workload saves no taps, and the two spare
   gates and their nets add 0.00004 mW (``runs/signoff.csv``: 9.94625 mW against 1.2's
   9.94621 mW); the block reads 154.269 mW against 154.268 mW.
2. Not run in this build: ``make handoff`` and ``make release``, which followed on the same
   build folder in the working checkout (runs records handoff-05, ``release-1.3-*.txt``).
