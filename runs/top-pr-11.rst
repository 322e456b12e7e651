top-pr-11: the clean build of release 1.5
=========================================

Inputs
------

1. A fresh clone of the repository at commit 6ccf43d with an empty build folder (a folder of the
   clone, made by make).
2. Command: ``make signoff`` (8 threads; the project's scripts 4): release 1.4's partition and the
   derivative's top from synthesis to the final layout (``make l256-layouts``), the project's
   scripts on them (``make signoff-scripts-l256``), then the whole sign-off runs of
   ``tceq_sc_g900`` and ``tceq_top_l256`` (``--record``).
   40.3 min in all (17:39 to 18:20 UTC): layouts 3 min (partition 1, top 2), the project's
   scripts 10 min, the partition's sign-off 8 min, the top's 19 min.
   Then ``make g900-check`` in the same clone (14 min, beside the top's sign-off).
3. Layouts:

==========================================  ============  ============================================
file                                        sha256        against
==========================================  ============  ============================================
``build/g900/tceq_sc/final/final.def``      600f74964d47  release 1.4 (top-pr-10): equal
``build/g900/tceq_sc/final/final.gds``      d776b234f97c  release 1.4: equal
``build/l256/tceq_top/final/final.def``     c5cbd75333a9  the derivative's build of runs record
                                                          l256-02: equal
``build/l256/tceq_top/final/final.gds``     6d107f2fc21a  -
``build/g900/tceq_top/final/final.def``     708cdb6487aa  release 1.4 (top-pr-10): equal
(``make g900-check``)
==========================================  ============  ============================================

``make g900-check`` printed::

  build/g900/tceq_sc/final/final.def: OK
  build/g900/tceq_sc/final/final.gds: OK
  build/g900/tceq_top/final/final.def: OK
  build/g900/tceq_top/final/final.gds: OK
  g900-check: both levels of release 1.4 equal the layouts of top-pr-10 (final DEF and GDS)

Project's scripts
-----------------

All passed (``reports/top-pr-11/``), at the grade's period of 1,110 ps where a script times a
path:

=========================  =================  ===============================================
script                     result             figure
=========================  =================  ===============================================
supply feed points         equal              ``signoff/tceq_top_l256.supply.toml`` against
                                              the power stage
spare cells                pass, 5 refusals   the top's 9 clusters, 126 cells (0.460% of
                                              cell area at placement)
floorplan check            91 of 91, 1 listed the utilization (41.2% against 51 to 53%) is a
                           miss; damaged copy listed miss; spine 85.32 um against the
                           refused            derivative's 85.08 to 85.32 um
drop-in, partition         pass, 3 refusals   292 signal pins and the outline equal to
                                              release 1.3's table
flat timing, top           56 of 56           setup +22.9 ps SS (clk_dsp, ``scan_out[8]``),
                                              +123.9 ps register to register; hold +1.6 ps FF
clock report, top          34 of 34           insertion 364.8, 366.4 and 353.7 ps (clk_dsp,
                                              clk_half, clk_qtr); skew 54.0 ps in clk_dsp,
                                              83.7 ps clk_dsp to clk_half, 88.2 ps in
                                              clk_half (SRAM pin), SS derated
crossings, top             36 of 36           worst setup +241.0 ps SS, worst hold +5.2 ps FF;
                                              tap writes (clk_half_scN to clk_half) skew down
                                              to -88.3 ps
area, top                  12 of 12, 2        own 41.2% at the floorplan and 43.8% final
                           listed misses      (listed), 22,880 instances, 126 spare cells
                                              (0.38%); chip 214,728 instances; SLVT 7.5%
scan flush, top            37 of 37           34,057 flops in 36 chains, at most 1,508
four-state start           1 of 1             the derivative's copy of the RTL
divider phase, top         3 of 3 seeds       -
=========================  =================  ===============================================

Sign-off
--------

``signoff-sc-08.txt`` and ``signoff-top-08.txt`` are the whole runs; their lock line (not
applicable in the clone) is left out, and the release runs in the working checkout show lock
passing.

=============  =============================  ===========================================
level          verdict                        figures
=============  =============================  ===========================================
tceq_sc_g900   SIGNOFF PASS, 28 checks        setup +130.7 ps SS, hold +4.3 ps FF;
                                              11.161 mW; drop VDD 0.145%, VSS 0.223%;
                                              frozen 3 of 3; faults 6 of 6; release 1.4's
                                              figures, its layout
tceq_top_l256  SIGNOFF OPEN, 29 checks pass;  setup +61.2 ps SS (``scan_out[8]``), +157.1 ps
               goals open on                  register to register; hold +5.7 ps FF;
               ``die_area_um2`` (pending)      170.88 mW; 50,450 Mb/s; 3.3872 pJ/bit; drop
                                              VDD 0.916%, VSS 0.949%; frozen 2 of 2 (ports,
                                              pin order); mutants 28 of 30, control 20 of
                                              20; faults 5 of 5; 16,276 cells; die 72,589
                                              um2
=============  =============================  ===========================================

1. The top's figures equal those of the whole run on the layout of runs record l256-02, the same
   DEF.
2. Headroom (README, Targets of the derivative), from the sign-off slack at SS: the top's worst func
   setup path would meet down to a clk_dsp period of 1,049 ps (1,110 less 61.2 ps); it ends at
   ``scan_out[8]``, whose budget is 40% of the period, so that path alone would meet down to
   1,008 ps; the register paths to 953 ps. The partition's is release 1.4's, 979 ps.
3. Not run in this build: ``make release``, ``make handoff`` and ``make handoff-timing``, which
   followed on the same build folder in the working checkout (``release-1.5-*.txt``, runs record
   handoff-07).
