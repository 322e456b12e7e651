top-pr-05: the clean build, both levels from an empty build folder
====================================================================

Inputs
------

1. A fresh clone of the repository with an empty build folder (a link made by hand), at commit
   6817d60 for the partition's layout and views and d9217f0 for the top's layout; neither level's
   flow, constraints or RTL changed after those commits. ``make signoff`` ran at commit d542e9b,
   whose later changes are the top bench's and the documents'.
2. Commands, 8 threads: ``make final-sc views-sc final-top`` (the partition's final layout written
   at 14:14 UTC; the top: 14:46 to 15:06 UTC, 20 min 5 s), then ``make signoff``: the layouts found current,
   the project's scripts (``supply-check reports-sc reports``, 15:07 to 15:29 UTC), then the whole
   sign-off runs of the partition and of the top (``--record``).
3. Layouts: partition ``build/tceq_sc/final/final.def`` sha256 ec5c60af3aa3 (as sc-05); top
   ``build/tceq_top/final/final.def`` sha256 6dc22cc1ab05.

What changed from top-pr-04
---------------------------

1. The top's rules take the partition's views as prerequisites. The first clean build of both
   levels in one make took the stand-in abstract, since the file names were picked when make
   started, and stopped at the GDS merge (tceq_sc has no layout). The stand-ins are gone.
2. The clock tree's delay cells are BUFx2 in 16 ps steps (were BUFx4, about 22 ps). On top-pr-04
   the divided registers ended 12 to 16 ps after the clk_dsp registers and the derated skew from
   clk_dsp to clk_half read 95.7 ps against the requirements' 100 ps.
3. The SRAM clock lead is 30 ps again. A build with 45 ps and the 16 ps steps put the SRAM pins
   46 ps ahead of the clk_dsp registers; the clock report then failed in func and shift at SS:
   derated skew 106.5 ps from ``u_in.smp_data[337]`` to ``u_hist_x7``'s clock pin, over 100 ps.

Clock tree (SS, late, mean arrival at the tree stage)
-----------------------------------------------------

==========================  ============  =================
sinks                       mean (ps)     delay cells
==========================  ============  =================
clk_dsp registers, 2,672    361.8         -
clk_half registers, 1,262   365.5         6 behind the gate
clk_qtr registers, 233      367.4         6 behind the gate
SRAM clock pins, 33         331.6         3
sample registers, 387       347.4         10
partition clock pins        214.8-226.3   1 each
==========================  ============  =================

The partitions' pins stand 214.8 to 226.3 ps from the clk_dsp pin at this stage's estimate,
against the floorplan's share of 220 ps for that part of the insertion: ``u_sc2``, ``u_sc3``,
``u_sc6`` and ``u_sc7`` exceed it by up to 6.3 ps. The requirements' limits on the whole
insertion (595 ps clk_dsp, 714 ps divided) are met with 369.6 ps (clock report).

Project's scripts (``make signoff``, step 2, own extraction of the final DEFs)
-------------------------------------------------------------------------------

=========================  =================  ===============================================
report                     result             figures
=========================  =================  ===============================================
supply-check               pass               feed points equal the power stage's
flat timing, partition     12 of 12           -
clock report, partition    20 of 20           -
crossings, partition       8 of 8             -
area, partition            2 of 2             60.7%, 24,638 instances, SLVT 2.6%
scan flush, partition      5 of 5             -
divider phase, partition   3 of 3 seeds       1,060 phase samples each
flat timing, top           56 of 56           hold +3.7 ps FF (clk_dsp, ports), +5.8 ps r-r
clock report, top          34 of 34           skew 89.8 ps clk_dsp to clk_half, 89.2 ps in
                                              clk_dsp (SS, derated); insertion 369.6 ps
crossings, top             36 of 36           worst hold +8.5 ps FF (clk_dsp to partition
                                              clk_half)
area, top                  8 of 8             own 56.7%, 23,649 instances, SLVT 3.1%; chip
                                              220,753 instances
scan flush, top            37 of 37           -
four-state start           1 of 1             -
divider phase, top         3 of 3 seeds       -
=========================  =================  ===============================================

Hold buffers
------------

``flow/top/hold_census.tcl`` on the final stage: 4,498 hold buffers (4,485 at global route):
2,523 before register data pins, 1,111 before SRAM inputs, 414 before scan inputs, 450 other.
top-pr-02 run 6 had about 4,924 (2,707 after the tree and 2,217 at global route), and the first
build of top-pr-04, before its changes, 5,468 at global route. The scan chains' order by clock
branch holds (scan inputs 1,516 to 414). The build with a 45 ps SRAM lead and the same steps had
3,671 (2,004 register data, 1,000 SRAM inputs): that lead's 827 buffers were given back to the
skew limit (3. above).

Sign-off
--------

See ``signoff-sc-03.txt`` and ``signoff-top-03.txt``, the whole runs of step 3.
