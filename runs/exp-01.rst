exp-01: trials of release 1.2's changes on 1.1's flow
=====================================================

Each trial is one layout of one level, built by make in a work tree of its own from 1.1's
databases (top-pr-06), so that only the stages whose inputs changed ran again.
Partition trials ran to the final layout and sign-off's power check
(``signoff run signoff/tceq_sc.toml --only power``).
Top trials were judged at global route, and the later ones after detailed route.
The top trials use 1.1's partition views.
Hold buffers are counted from the stage logs (``RSZ-0032``) and, where stated, by
``flow/top/hold_census.tcl`` on the database.
None of these layouts is a release; the release's figures come from its clean build.

Partition
---------

===  ===============================================  ===========================  ===========  ========  ====  =========
run  change                                           hold buffers (tree, GR, DR)  util. at DR  setup SS  hold  power TT
===  ===============================================  ===========================  ===========  ========  ====  =========
1.1  top-pr-06                                        672, 4, 392 = 1,068          60.7% final  +261.7    +5.2  10.079 mW
b    hold repair of missed ends only (-15 ps after    2, 118, 405 = 525            60.0%        +185.1    +4.7  9.988 mW
     the tree, 0 ps at GR, 5 ps routed, no padding);
     power recovery keeping 150 ps
c    b, and each clock gate moved to the middle of    22, 250, 232 = 504           59.3%        +172.5    +5.1  9.909 mW
     its loads, kept at the RTL's ICGx2
d    c, and LVT clock buffers                         15, 136, 406 = 557           59.9%        +176.3    +5.1  10.027 mW
e    d, gates not kept                                10, 135, 477 = 622           60.2%        +177.7    +4.0  10.027 mW
f    c, gates not kept (SLVT buffers as 1.1)          19, 160, 388 = 567           59.9%        +175.4    +3.2  10.069 mW
g    c, gates kept as ICGx4                           9, 179, 246 = 434            59.6%        +179.0    +5.0  9.954 mW
===  ===============================================  ===========================  ===========  ========  ====  =========

Setup and hold are the final stage's own report at SS (setup, ``clk_dsp``) and over both
corners (hold), not sign-off's.
Utilization is at detailed route, without spare cells and fill.

1. The padding of ends that met hold narrowly was the cause of most hold buffers
   (runs record rec-01): without it the partition needs half of them.
2. Sized by the tree builder, 58 of the 102 clock gates were ICGx8DC in 1.1 (6.2 fF on the
   clock each, against 2.3 fF for ICGx2): the gates took 0.80 mW.
   Kept at ICGx2 (c), the gates took 0.19 mW and the builder's buffers behind them
   1.68 mW against 1.12 mW: 0.08 mW less in all.
3. LVT clock buffers (d, e) cost more buffers and hold cells than they saved.
4. Run g is the release's choice: it meets the hold-buffer and utilization targets;
   its power misses 9.6 mW by 0.35 mW.

Top
---

===  ===============================================  ===============================  ===========
run  change                                           hold buffers (tree, GR, DR)      util. at GR
===  ===============================================  ===============================  ===========
1.1  top-pr-06                                        2,365, 2,120 = 4,485 at GR;      56.3%
                                                      4,498 final
a    hold repair of missed ends only, margins as 1.1  1,953, 485 = 2,438 at GR         55.5%
b    a, margins -15 ps and 0 ps, the sample input     416, 429 = 845 at GR             54.6%
     registers on the spine tree
c    b, power recovery, shared tie cells, routed      564, 551, 1,323 inserted in the  54.6%
     repair without padding                           routed rounds; 2,242 after DR
                                                      (census)
d    c, dividers fed from the spine tree at depth 2   1,297, 464, 981 inserted; 2,501  54.6%
                                                      after DR (census)
===  ===============================================  ===============================  ===========

1. Run c's 2,242 hold buffers after detailed route: 914 before register data (377 sample
   input registers among the ends, for the hold of the ``rx_data`` ports), 284 before SRAM
   inputs, 138 before scan inputs, 551 before INVx1 inputs, 355 other.
2. The routed repair of run c began at -19.7 ps of hold and inserted 1,323 buffers over its
   rounds: the ends that met 0 ps at global route missed the routed margin of 8 ps on extracted
   wires.
3. Run d's dividers, fed two levels down the spine tree, brought the ``clk_half`` registers
   level with the ``clk_dsp`` registers with no delay cell, so the SRAM branch, which leaves
   the gate ahead of those cells, lost its lead (SRAMs 8 ps after the registers at the tree's
   estimate): SRAM-input hold buffers rose to 1,185, while those before INVx1 inputs fell to 44.
   The release feeds the dividers one level down, where delay cells stay behind the gates.
4. The shared tie cells were split again by the design repair in run c (``RSZ-9912``: 1,230
   tie cells added back); the release keeps them dont_touch, and a session on run c's
   database kept 92 of 1,322.
