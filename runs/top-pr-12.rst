top-pr-12: the clean build of release 1.6
=========================================

Inputs
------

1. A fresh clone of the repository at commit 6ae0c67 with an empty build folder (a folder of the
   clone, made by make).
2. Command: ``make signoff`` (8 threads; the project's scripts 4): release 1.4's partition and the
   derivative's top from synthesis to the final layout (``make l256-layouts``), the project's
   scripts on them (``make signoff-scripts-l256``), then the whole sign-off runs of
   ``tceq_sc_g900`` and ``tceq_top_l256`` (``--record``).
   1,763 s (29.4 min) in all, 21:35 to 22:05 UTC.
3. Layouts:

==========================================  ============  ============================================
file                                        sha256        against
==========================================  ============  ============================================
``build/g900/tceq_sc/final/final.def``      600f74964d47  release 1.4 (top-pr-10) and 1.5 (top-pr-11):
                                                          equal
``build/g900/tceq_sc/final/final.gds``      d776b234f97c  release 1.4 and 1.5: equal
``build/l256/tceq_top/final/final.def``     48a6e8551023  layout c of runs record l256-03: equal
``build/l256/tceq_top/final/final.gds``     f5f7a865a51d  -
==========================================  ============  ============================================

``make g900-check`` passed in the working checkout at commit 4f40151, whose flow scripts are this
build's: release 1.4's layouts rebuilt to the sums of top-pr-10 (9.2 min).
A first clean build at commit 9a6d12a stopped at the area report, which then counted one tap-store
macro; resumed in its folder at commit 6ae0c67 it gave the same layouts and the same two verdicts
(27.2 min for the rest); it is not the record.

Project's scripts
-----------------

All passed (``reports/top-pr-12/``), at the grade's period of 1,110 ps where a script times a
path:

=========================  =================  ===============================================
script                     result             figure
=========================  =================  ===============================================
supply feed points         equal              ``signoff/tceq_top_l256.supply.toml`` against
                                              the power stage
spare cells                pass, 5 refusals   the top's 9 clusters, 126 cells (0.460% of
                                              cell area at placement)
floorplan check            113 of 113; the    spine 65.61 um against 65.39 to 65.66 um;
                           damaged copy       utilization 51.8% against 51 to 53%; 24 SRAMs
                           refused
drop-in, partition         pass, 3 refusals   292 signal pins and the outline equal to
                                              release 1.3's table
flat timing, top           56 of 56           setup +77.2 ps SS (clk_dsp, ``rx_data[183]``),
                                              +124.0 ps register to register; hold +3.1 ps FF
clock report, top          34 of 34           insertion 353.1, 357.4 and 332.0 ps (clk_dsp,
                                              clk_half, clk_qtr); skew 57.0 ps in clk_dsp,
                                              89.5 ps clk_dsp to clk_half (SRAM pin), 82.7 ps
                                              in clk_half, SS derated
crossings, top             36 of 36           worst setup +138.0 ps SS, worst hold +5.2 ps FF;
                                              tap writes (clk_half_scN to clk_half) skew down
                                              to -81.8 ps
area, top                  14 of 14, no       own 51.8% at the floorplan and 55.5% final,
                           listed miss        23,974 instances, 126 spare cells (0.37%), 8
                                              store macros; chip 215,822 instances; SLVT
                                              6.5%
scan flush, top            37 of 37           34,057 flops in 36 chains, at most 1,508
four-state start           1 of 1             the derivative's copy of the RTL
divider phase, top         3 of 3 seeds       -
=========================  =================  ===============================================

Sign-off
--------

``signoff-sc-09.txt`` and ``signoff-top-09.txt`` are the whole runs; their lock line (not
applicable in the clone) is left out, and the release runs in the working checkout show lock
passing.

=============  =============================  ===========================================
level          verdict                        figures
=============  =============================  ===========================================
tceq_sc_g900   SIGNOFF PASS, 28 checks        setup +130.7 ps SS, hold +4.3 ps FF;
                                              11.161 mW; drop VDD 0.145%, VSS 0.223%;
                                              frozen 3 of 3; faults 6 of 6; release 1.4's
                                              figures, its layout
tceq_top_l256  SIGNOFF PASS, 30 checks        setup +85.4 ps SS (``rx_data[183]``), scan
                                              outputs +190.6 ps (``scan_out[32]``); hold
                                              +5.5 ps FF; 170.97 mW; 50,450 Mb/s; 3.3888
                                              pJ/bit; drop VDD 0.919%, VSS 0.872%; frozen 2
                                              of 2 (ports, pin order); mutants 28 of 30,
                                              control 20 of 20; faults 8 of 8; 16,270
                                              cells; die 67,957 um2; goals 4 of 4
=============  =============================  ===========================================

1. The top's figures equal those of the partial run on layout c of runs record l256-03, the same
   DEF.
2. Headroom (README, Targets of release 1.6), from the sign-off slack at SS: the top's worst func
   setup path would meet down to a clk_dsp period of 1,025 ps (1,110 less 85.4 ps); it starts at
   ``rx_data[183]``, whose 500 ps input budget stays; register to register, by flat timing, to
   986 ps (+124.0 ps). The partition's is release 1.4's, 979 ps.
3. The tap store's share of the top's power (``power/instances.tsv``): each slice 2.75 uW internal
   and 128.9 uW leakage, the gate 0.17 uW; with 8 x 0.425 mW of ``macro_mw``, 4.45 mW.
4. Not run in this build: ``make release``, ``make handoff`` and ``make handoff-timing``, which
   followed on the same build folder in the working checkout (``release-1.6-*.txt``, runs record
   handoff-08).
