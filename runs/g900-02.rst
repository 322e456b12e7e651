g900-02: first layouts of the speed grade, at 1,111 ps
======================================================

The first build of the grade (``make GRADE=g900``, commit 9694b59) at a core period of 1,111 ps,
before the period became 1,110 ps (design review S2).
It tried the flow's changes: synthesis at the grade's period, recovery keeping 100 ps, the
partition's core fixed to release 1.3's outline, and hold repair at FF alone in stages of its own
(``flow/sc/hold.tcl``, ``flow/top/hold.tcl``; design review K2).

Partition
---------

1. Synthesis: 22,404 cells, area 3,147.2 um2 (release 1.2's at 1,250 ps: 22,418 and 3,145.1 um2);
   the synthesis tool's estimate met 1,111 ps by 1 ps.
2. Final: 24,093 cells, 3,495.2 um2, 59.4% of the fixed core (5,884.6 um2); the flow's own timing
   at SS +117.6 ps (clk_dsp), hold +5.1 ps at FF.
3. Whole sign-off (tceq_sc_g900, without --record): 28 checks pass; power 11.098 mW, setup
   +131.2 ps, hold +4.2 ps.
   frozen failed: its start was a DEF of release 1.3's pins and outline alone, and the check reads
   the start as a netlist ("holds no cell in tceq_sc").
   The start now also holds release 1.3's components (``grade/frozen_def.py``); frozen then
   passed, 3 of 3.

Top
---

1. Through detailed route: clk_dsp +83.3 ps at SS by the flow's own timing, no router violation.
2. The routed hold stage at FF alone added 1,047 cells.
3. The ECO stage (mode metal, release 1.3's top list) then timed func at SS and stopped:
   setup -28.3 ps at ``scan_out[25]`` from ``u_sc6``.
   The path's top side held fifteen BUFx2 ``load_slew`` buffers that the FF stage's limit repair
   had strung on the net, which runs from the partition's pin over the partitions to the south
   edge; at SS that stage saw no setup.

Decided
-------

1. The stage at FF alone repairs hold only (``-skip_design``); slew and edge repair stay with the
   SS session of detailed route.
2. The grade's top runs its ECO stage in mode all (``grade/g900.top.list``), so that it mends
   what misses with the router's repair, both corners loaded.
3. The core period becomes 1,110 ps (design review S2).
