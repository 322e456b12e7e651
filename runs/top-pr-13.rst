top-pr-13: clean build of release 1.7
=====================================

1. Run: ``make signoff`` on a fresh clone of commit f1adaa5 with an empty build folder, 8 threads,
   35.5 min (09:33 to 10:09 UTC): release 1.4's partition, the derivative's top with
   ``l256/repairs.patch``, the project's scripts, then both whole sign-off runs.
2. Layouts: partition DEF sha256 600f74964d47 (release 1.4's); top DEF fbda3aaf30db, GDS
   e83a2adaeca8, the same DEF as the working checkout's layout of the same RTL (runs record
   l256-04).
3. Whole runs: ``signoff-sc-10.txt`` SIGNOFF PASS tceq_sc_g900 (28 checks); ``signoff-top-10.txt``
   SIGNOFF PASS tceq_top_l256 (30 checks); the lock is not applicable in the clone.
4. Top figures (signoff-top-10): setup +99.6 ps SS (``rx_data[153]``), scan outputs +245.1 ps
   (``scan_out[32]``), hold +4.9 ps FF; recovery +395.9 ps SS and removal +13.8 ps FF at the clear
   pins of ``dec_valid``; 170.92 mW and 3.3879 pJ/bit at TT; VDD 0.919%, VSS 0.847%; crossings 10
   of 10; faults 9 of 9; coverage 794 of 794 lines, 323 of 323 branches; mutants 28 of 30;
   gatesim 24 of 24.
5. Project scripts (``reports/top-pr-13/``): flat timing 56 of 56 (clk_dsp +90.5 ps at SS, +123.9
   ps register to register); clock report 34 of 34 (insertion 358.8, 356.7 and 345.1 ps derated;
   skew 88.4 ps clk_dsp to clk_half, the worst); crossings 36 of 36 (setup +199.3 ps, hold +5.2
   ps); area report 14 of 14 (top's own utilization 51.9% at the floorplan, 55.8% final; SLVT
   6.1%; chip 216,463 instances); scan flush 37 of 37 (34,049 scan flops; the four registers of
   the two plain synchronizer outputs and ``dec_valid`` stay out); four-state and divider phase
   pass.
6. Hold buffers at the top: 1,510 (stage logs: 188 at the clock repair, 531 at global route, 791
   at detailed route), against release 1.6's 1,132 and release 1.2's own aim of 1,500: 10 over
   the aim. Not diagnosed: the hold census of this layout was not run.
7. Release bars in the working checkout on these layouts (``release-1.7-sc.txt``,
   ``release-1.7-top.txt``): SIGNOFF PASS at both (30 and 32 checks), lock and record passing.
