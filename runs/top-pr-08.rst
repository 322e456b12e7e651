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
3. A first clean build, at commit 71f53f7, was stopped during the top's detailed route when the
   project's flat timing failed on rc1's spare flops (top-pr-07); this build followed at 6f6a599.
4. Layouts: partition ``build/tceq_sc/final/final.def`` sha256 4abe0cc19388, top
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

Power and area against release 1.1
----------------------------------

``make diagnosis`` (``flow/diag/``) on the layouts and sign-off folders of this build; the 1.1
column is runs record rec-01. Power in mW at TT with the workload activity, from sign-off's own
``power/instances.tsv``; each level's sum closes on sign-off's figures to 0.01 mW.

========  ====================================  ===============  ===============  ======
level     group                                 1.1 (top-pr-06)  1.2 (top-pr-08)  change
========  ====================================  ===============  ===============  ======
tceq_sc   clock buffers and inverters           1.120            1.607            +0.487
tceq_sc   clock gates                           0.801            0.244            -0.557
tceq_sc   register clock pins                   3.443            3.440            -0.003
tceq_sc   registers, less their clock pins      0.905            0.910            +0.005
tceq_sc   logic cells                           3.657            3.627            -0.030
tceq_sc   hold buffers                          0.074            0.041            -0.033
tceq_sc   port buffers                          0.078            0.077            -0.001
tceq_sc   total (sign-off's power_mw)           10.079           9.946            -0.133
tceq_top  clock buffers and inverters           2.355            2.241            -0.114
tceq_top  register clock pins                   3.905            3.904            -0.001
tceq_top  SRAM clock pins                       35.502           35.502           0
tceq_top  registers, less their clock pins      0.800            0.802            +0.002
tceq_top  logic cells                           2.146            2.371            +0.225
tceq_top  hold buffers                          0.612            0.289            -0.323
tceq_top  port and partition output buffers     0.161            0.170            +0.009
tceq_top  SRAMs less their clock pins, Liberty  2.415            2.416            +0.001
tceq_top  own instances                         47.900           47.699           -0.201
tceq_top  8 partitions, each at its own run     80.631           79.570           -1.061
tceq_top  SRAMs, the configuration's macro_mw   27.000           27.000           0
tceq_top  block (sign-off's power_mw)           155.531          154.268          -1.263
========  ====================================  ===============  ===============  ======

1. The partition's clock gates, kept at ICGx4, took 0.557 mW less; the tree builder's buffers
   behind them took 0.487 mW more.
2. The top's hold buffers took 0.323 mW less, its logic 0.225 mW more; its logic cells rose from
   11,944 to 12,290, the 96 spare gates among them. The rest of that rise was not analysed.
3. The SRAM clock pins, 35.502 mW, are unchanged: they toggle on every ``clk_half`` cycle.

Cell area by kind, um2 (spare cells counted in their kinds):

========  ==================================  ===============  ===============
level     kind                                1.1 (top-pr-06)  1.2 (top-pr-08)
========  ==================================  ===============  ===============
tceq_sc   clock buffers and inverters         31.3             38.9
tceq_sc   clock gates                         67.5             31.2
tceq_sc   registers (spare flops in 1.2)      1,316.4          1,321.0
tceq_sc   logic cells (spare gates in 1.2)    2,076.0          2,086.1
tceq_sc   hold buffers                        63.0             33.4
tceq_sc   tie and port cells                  18.4             19.5
tceq_sc   cell area, utilization              3,572.7, 60.7%   3,530.1, 60.0%
tceq_top  clock buffers, inverters and gates  62.3             57.2
tceq_top  registers (spare flops in 1.2)      1,670.6          1,673.5
tceq_top  logic cells (spare gates in 1.2)    988.3            1,015.3
tceq_top  hold buffers                        334.2            150.6
tceq_top  tie cells                           57.6             4.5
tceq_top  port and partition output buffers   72.9             71.0
tceq_top  cell area, utilization with SRAMs   3,185.9, 56.7%   2,972.1, 55.3%
========  ==================================  ===============  ===============
