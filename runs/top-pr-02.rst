top-pr-02: tceq_top clock tree balanced per divided clock and to the chip's registers
=====================================================================================

Inputs
------

1. Netlist: the top RTL and constraints of the working tree at 09:55 UTC (scan_in[35] and
   scan_out[35] on hclk), synthesized by ``make final-top``: 25,309 placed cells after routing
   (run 6).
2. Partition: ``build/tceq_sc/final/final.def`` sha256 ec5c60af3aa3, its views and its final
   database (``build/tceq_sc/12_final.odb``).
3. Commands: ``make final-top`` (23 min 58 s wall, 8 threads), ``signoff run
   signoff/tceq_top.toml --only slack,electrical,clocks,placement,routing,grid,ir``, then ``make
   clock-report flat-timing crossings area-report`` on that sign-off run's parasitics
   (``SIGNOFF_TOP_OUT=build/flowtop2/so6``, partition: ``build/flow/full_sc2``).
4. Layout after: ``build/tceq_top/final/final.def`` sha256 6dc2904ca007 (run 6).

Misses before
-------------

Layout of 07:26 UTC (top 897d5ed5), reports of commit 7443141.

1. Skew between clk_dsp and clk_qtr at the crossing registers, SS: 133.4 ps setup and 134.0 ps
   hold derated (limit 100 ps), 90.8 ps nominal (plan 50 ps). clk_qtr insertion 451.1 ps, clk_dsp
   363.4 ps (latest register, derated).
2. Port hold in flat timing, func: -29.7 ps at SS and -14.9 ps at FF, ``rx_data[369]`` to
   ``u_in.edge_data[369]``.
3. Sign-off hold +1.8 ps at FF, where the flow read +5.6 ps after detailed route (top-pr-01).

Diagnosis
---------

1. The tree builder saw the divider gates' trees before the gates joined the trunk, their registers
   hundreds of ps ahead of clk_dsp's. It delayed the clk_qtr tree to spare hold buffers: 10 levels
   and 220 ps for 233 registers, against 4 levels and 131 ps for clk_half's 1,229. The balancing
   step then gave both gates the same count of delay cells (5), judged by clk_half alone. Its
   clk_dsp mean also counted the registers behind the gates, since ``all_registers -clock clk_dsp``
   returns them.
2. The port budgets count from the mean clock arrival at the registers of ``tceq_top``
   (Hartebeest-TCEQ interface, first section), the partitions' included: 19,288 of the 21,960
   clk_dsp registers. The top's own sign-off sees the partitions as timing views and counts only
   its 2,672. The tree put the partitions' registers 41 ps (late, SS) before the top's registers.
   The tree clocked the sample registers against the top's mean, and its search for them stopped
   at port buffers that hold repair had made delay cells: 69 of 387 were on their branch.
3. The top's routed repair extracted without the vias' resistance; the partition's has it.

Reference of the port budgets: the chip's mean over all its clk_dsp registers is right. The ports
are the chip's; a sample port changes at the clock that its registers see as a whole, and the top's
own mean leaves out nine registers in ten.

Changes
-------

1. ``flow/top/clock_tree.tcl``: no tree waits for a later one (``-no_tree_balance``, in
   ``tools/hooks/top_clock_tree.tcl``); each divider gate gets its own delay cells until its
   registers meet the top's clk_dsp registers on the tree; registers are counted by their own
   clock only.
2. ``flow/top/partition_clock.tcl`` (new, ``$(TOP)/partition_clock.tcl`` in
   ``flow/tceq_top.mk``) measures the mean insertion inside the partition on its final layout:
   135.8 ps late at SS over 2,411 registers. The clock tree counts the chip's mean from it; the
   sample branch takes all 387 sample registers and is balanced ``clock(sample_lead)`` (16 ps)
   before that mean.
3. ``flow/top/clock_tree.tcl``: a delay cell ahead of a partition clock pin while its registers
   come over 10 ps before the top's tree and the pin stays within 220 ps less one step.
4. ``tools/hooks/top_after_detailed_route.tcl``: extraction with the vias' resistance
   (``route(via_ohms)``, from the platform's RC file); no delay cells in the routed repair; its
   hold margin ``plan(routed_hold_margin)`` 8 ps.
5. ``flow/top/global_route.tcl``: a BUFx4 after each partition output pin whose net reads over
   240 ps of slew at global route (195 nets).

Runs
----

=====  ===========================  =========  =========  ==========  =========  ===============
run    change                       qtr skew   hold FF    flat hold   setup SS   open
=====  ===========================  =========  =========  ==========  =========  ===============
07:26  before                       134.0 ps   +1.8 ps    -29.7 ps    +174.3 ps  qtr skew, ports
1      1, 2, vias' resistance       47.7 ps    +4.7 ps    -0.6 ps     +47.2 ps   clk_half skew
                                                                                 101.3 ps; flat
                                                                                 setup -3.7 ps
                                                                                 at scan_out[25]
2      3, 4, sample lead 20 ps      48.9 ps    +5.5 ps    +24.3 ps    +215.1 ps  slew 333 ps on
                                                                                 a net from a
                                                                                 u_sc6 output
3      slew repair at global route  47.3 ps    +3.3 ps    +9.7 ps     +88.4 ps   utilization
       (3,446 buffers)                                                           58.2 %
4      5 in place of run 3's        51.4 ps    +5.0 ps    +24.3 ps    +274.4 ps  constraints
                                                                                 changed during
                                                                                 the run
5      constraints of 09:55         46.0 ps    +1.7 ps    +24.3 ps    +39.0 ps   hold
6      routed hold margin 8 ps      45.3 ps    +5.2 ps    +24.3 ps    +258.3 ps  see Open
=====  ===========================  =========  =========  ==========  =========  ===============

qtr skew: clk_dsp-clk_qtr, derated, worst of setup and hold. hold FF and setup SS: sign-off, all
paths. flat hold: flat timing, func SS, all paths of clk_dsp. Runs 1 to 4 ran on the constraints
of 07:42; runs 5 and 6 on those of 09:55 (synthesis again), with the same tree step by step.

Figures after (run 6)
---------------------

=========================================  ============  ============  ==================
figure                                     before        after         limit
=========================================  ============  ============  ==================
skew clk_dsp-clk_qtr, derated, setup       133.4 ps      45.3 ps       100 ps
skew clk_dsp-clk_qtr, derated, hold        134.0 ps      40.3 ps       100 ps
skew clk_dsp-clk_qtr, nominal              90.8 ps       8.9 ps        50 ps (plan)
skew clk_half-clk_half, derated            89.4 ps       80.8 ps       100 ps
skew clk_half-clk_half, nominal            49.2 ps       42.4 ps       50 ps (plan)
skew clk_dsp-clk_half, derated             82.0 ps       85.4 ps       100 ps
skew clk_dsp-clk_half, nominal             49.1 ps       52.6 ps       50 ps (plan)
skew clk_dsp-clk_dsp, derated              88.2 ps       84.8 ps       100 ps
skew clk_dsp-clk_dsp, nominal              56.5 ps       51.4 ps       50 ps (plan)
insertion clk_dsp, latest, derated         363.4 ps      345.7 ps      595 ps
insertion clk_half, latest, derated        352.1 ps      345.7 ps      714 ps
insertion clk_qtr, latest, derated         451.1 ps      333.5 ps      714 ps
port hold, flat, func SS                   -29.7 ps      +29.7 ps      0
port hold, flat, func FF                   -14.9 ps      +14.8 ps      0
hold, flat, all paths, func FF             -14.9 ps      +5.2 ps       0
sign-off hold, FF                          +1.8 ps       +5.2 ps       0
sign-off setup, SS                         +174.3 ps     +258.3 ps     0
flow's hold after detailed route, FF       +5.6 ps       +8.1 ps       -
port skew clk_dsp, sign-off, SS            27.6 ps       35.7 ps       62.5 ps
partition clock pins, late SS              192.8-208.6   167.0-194.3   220 ps
cells                                      23,020        25,309
own utilization                            56.8 %        57.5 %        51 to 58 %
=========================================  ============  ============  ==================

Partition clock pins: before, the flow's estimate (top-pr-01); after, extracted in flat timing.
Means of clock arrival in flat timing, late at SS: partitions' registers 324.4 ps, the top's tree
333.4 ps, clk_half 342.3 ps, clk_qtr 331.5 ps, sample registers 291.0 ps, the chip 324.7 ps.
Delay cells: clk_half 5, clk_qtr 5 behind their gates; one ahead of u_sc0, u_sc1, u_sc5 and u_sc7.
Hold buffers: 2,707 after the tree, 2,217 at global route.

Report lines (run 6)::

    clk_dsp   clk_qtr   setup  derated      45.3    -45.3    -35.0       315
    clk_qtr   clk_dsp   hold   derated      40.3     35.5     40.3        79
    clock_report: 34 passed, 0 failed
    func   ss     clk_dsp             227.3      260.0       24.3       24.3
    func   ff     clk_dsp             448.2      686.5        5.2        5.2
    flat_timing: 56 passed, 0 failed
    crossings: 40 passed, 0 failed
    area_report: 8 passed, 0 failed
    hold/func/FF | 0.005209 ns, u_in.edge_data[146]$_DFF_P_/QN to u_in.smp_frame[1]$_DFF_P_/SI

The clock report's figures come from the sign-off run of the same DEF; its worst clk_dsp-clk_qtr
pair read 46.0 ps on run 5 and 45.3 ps on run 6.

Sign-off groups: placement 4 of 4, grid 7 of 7, electrical 13 of 13, slack 42 of 42, routing 6 of 6
(0 violations), clocks 22 of 22 pass; ir is open (pending row).

Open
----

1. ir: 1.67 % VDD, 1.54 % VSS at ``u_hist_y7.u_macro`` (limit 1.2 %), in every run here, on the
   200 feed points under the pads of the configuration of 07:41 UTC; it stands on the pending list.
   The grid is unchanged here.
2. Four partitions got a delay cell and four did not: the estimate at the tree puts their pins at
   199.2 to 204.0 ps, and a cell adds 24 to 26 ps, not the 20 ps step that the limit test counts.
   The four delayed pins read 223.4 to 224.6 ps there, against 220; extracted, all eight lie at
   167.0 to 194.3 ps. Fix: one count for all copies, with the limit judged by the cell's own
   delay.
3. Nominal skew over the plan's 50 ps: clk_dsp pairs 51.4 ps (``u_in.smp_data[185]``), clk_dsp to
   clk_half 52.6 ps. The sample registers lead the top's tree by the gap to the chip's mean plus
   their lead; their next stage is on the tree. Derated, these pairs read 84.8 and 85.4 ps.
4. The routed repair cuts long nets over the partitions into chains of buffers: 17 BUFx2 on
   ``scan_out[10]`` in run 5 (output setup +39.0 ps at sign-off, +10.0 ps in flat timing), 9
   HB1xp67 on ``scan_out[25]`` in run 1. In run 6 that port reads +258.3 ps.
5. Electrical passes with 317.6 ps of slew at ``load_slew2345/A`` against 320 ps; the flow's routed
   repair left it 1 % over by its own extraction.
6. A change to any file in ``tools/hooks`` restamps every layout stage of both levels
   (``tools/tools.mk``); the partition's stages ran again here with the same final DEF.

Picture
-------

``top-pr-02-routed.png``: the routed top without the grid's wires, run 6.
