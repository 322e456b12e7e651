top-pr-14: clean build of release 1.8
=====================================

1. Run: ``make signoff-release18`` on a fresh clone of commit 933d9a7 with an empty build folder (a
   folder of the clone, made by make), 8 threads, 38.5 min (17:49 to 18:28 UTC): both levels of the
   grade with the repairs (``make g900-layouts``), the project's scripts (``make
   signoff-scripts-g900``), then both whole sign-off runs (``--record``).
2. A first clean build at commit 0bc2e00 reached the same layouts and stopped at ``test-g900-k1``
   (runs record g900-04, item 8); none of its files are kept.
3. Layouts, the same as the working checkout's (g900-04):

==========================================  ============  ============================================
file                                        sha256        against
==========================================  ============  ============================================
``build/g900/tceq_sc/final/final.def``      600f74964d47  release 1.4's partition (top-pr-10): equal
``build/g900/tceq_sc/final/final.gds``      d776b234f97c  release 1.4's: equal
``build/g900/tceq_top/final/final.def``     2479eba50d47  release 1.4's top 708cdb6487aa: new
``build/g900/tceq_top/final/final.gds``     03e0092be7aa  release 1.4's top 216f901e9fda: new
==========================================  ============  ============================================

4. Whole runs: ``signoff-sc-11.txt`` SIGNOFF PASS tceq_sc_g900 (28 checks); ``signoff-top-11.txt``
   SIGNOFF PASS tceq_top_g900 (30 checks); the lock is not applicable in the clone.
5. Top figures (signoff-top-11): setup +106.4 ps SS (``rx_data[182]``), scan outputs +206.0 ps
   (``scan_out[8]``), hold +5.2 ps FF (``u_hist_x4.u_macro/waddr_in[2]``); recovery +236.8 ps SS
   and removal +15.2 ps FF at the clear pins of ``dec_valid``; 170.17 mW and 3.3731 pJ/bit at TT;
   VDD 0.947%, VSS 0.960%; crossings 10 of 10; faults 2 of 2; coverage 792 of 792 lines, 321 of 321
   branches; mutants 28 of 30; gatesim 24 of 24; goals 5 of 5.
6. Partition figures (signoff-sc-11): release 1.4's (signoff-sc-07): setup +130.7 ps SS, hold +4.3
   ps FF, 11.161 mW, faults 6 of 6.
7. Project scripts (``reports/top-pr-14/``): supply feed points equal; partition equivalence 2 of 2;
   the ECO stage's refusal and repair; spare cells (partition 11 clusters, top 8, 5 refusals);
   drop-in (2 refusals); the K1 bench run with its 4 faults; flat timing 56 of 56 (clk_dsp +81.0 ps
   at SS on ``rx_data[182]``, +123.9 ps register to register, hold +5.0 ps at FF); clock report 34
   of 34 (insertion 368.9, 370.4 and 340.2 ps derated; skew 83.9 ps in clk_half, the worst);
   crossings 36 of 36 (setup +182.3 ps, hold +5.2 ps); area report 14 of 14 (top's own
   utilization 51.8% at the floorplan, 55.8% final; SLVT 7.1%; chip 212,614 instances); scan flush
   37 of 37 (33,451 scan flops); four-state and divider phase pass. The partition's summaries equal
   top-pr-10's but for their commit and date lines.
8. Hold buffers at the top: the final DEF holds 1,739 instances named hold* (the stage logs report
   233 inserted at the clock repair, 814 at global route and 1,018 at detailed route, 2,065 in
   all), against release 1.4's 1,376 and release 1.2's own aim of 1,500; census in runs record
   g900-04.
9. Release bars in the working checkout on these layouts (``release-1.8-sc.txt``,
   ``release-1.8-top.txt``): SIGNOFF PASS at both (30 and 32 checks), lock and record passing.
10. Pictures: ``top-pr-14-top.png`` (``make picture-g900``, with the supply grid).
