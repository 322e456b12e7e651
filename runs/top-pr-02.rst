top-pr-02: tceq_top clock tree balanced per divided clock and to the chip's registers
=====================================================================================

Inputs
------

1. Netlist: the top RTL of the working tree at 07:42 UTC, synthesized as for top-pr-01 (the
   synthesis of that run, unchanged here).
2. Partition: ``build/tceq_sc/final/final.def`` sha256 ec5c60af3aa3, its views and its final
   database (``build/tceq_sc/12_final.odb``).
3. Commands: ``make final-top`` (15 min 37 s wall, 8 threads), ``signoff run
   signoff/tceq_top.toml --only slack,electrical,clocks,placement,routing,grid,ir``, then ``make
   clock-report flat-timing crossings area-report`` on that sign-off run's parasitics
   (``SIGNOFF_TOP_OUT``, partition: ``build/flow/full_sc2``).
4. Layout after: ``build/tceq_top/final/final.def`` sha256 348dd949a671.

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
   clk_dsp registers. The top's own sign-off sees the partitions as timing views and counts only its
   2,672. The tree put the partitions' registers 41 ps (late, SS) before the top's registers, so the
   two means part by about 37 ps. The tree clocked the sample registers against the top's mean.
   Its search for them also stopped at port buffers that hold repair had made delay cells: 69 of
   387 sample registers were on their branch.
3. The top's routed repair extracted without the vias' resistance; the partition's has it.

Reference of the port budgets: the chip's mean over all its clk_dsp registers is right. The ports
are the chip's; a sample port changes at the clock that its registers see as a whole, and the top's
own mean leaves out nine registers in ten.

Changes
-------

1. ``flow/top/clock_tree.tcl``: no tree waits for a later one (``-no_tree_balance``, in
   ``tools/hooks/top_clock_tree.tcl``); each divider gate gets its own delay cells until its
   registers meet the top's clk_dsp registers on the tree (clk_half 4, clk_qtr 6); registers are
   counted by their own clock only.
2. ``flow/top/partition_clock.tcl`` (new, ``$(TOP)/partition_clock.tcl`` in
   ``flow/tceq_top.mk``) measures the mean insertion inside the partition on its final layout:
   135.8 ps late at SS over 2,411 registers. The clock tree counts the chip's mean from it; the
   sample branch takes all 387 sample registers and is balanced ``clock(sample_lead)`` (16 ps)
   before that mean.
3. ``flow/top/clock_tree.tcl``: one delay cell ahead of each partition clock pin, which brings the
   partitions' registers to 10 to 17 ps before the top's tree at the tree stage.
4. ``tools/hooks/top_after_detailed_route.tcl``: extraction with the vias' resistance
   (``route(via_ohms)``, from the platform's RC file); no delay cells in the routed repair.
5. ``flow/top/global_route.tcl``: a BUFx4 after each partition output pin whose net reads over
   240 ps of slew at global route (184 nets).

Runs
----

Sign-off and reports of each run, SS unless named; skew derated, worst pair.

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
4      5 in place of run 3's        51.4 ps    +5.0 ps    +24.3 ps    +274.4 ps  ir (see Open)
=====  ===========================  =========  =========  ==========  =========  ===============

qtr skew: clk_dsp-clk_qtr, derated, worst of setup and hold. hold FF and setup SS: sign-off, all
paths. flat hold: flat timing, func SS, all paths of clk_dsp.

Figures after (run 4)
---------------------

=========================================  ============  ============  ==================
figure                                     before        after         limit
=========================================  ============  ============  ==================
skew clk_dsp-clk_qtr, derated, setup       133.4 ps      50.7 ps       100 ps
skew clk_dsp-clk_qtr, derated, hold        134.0 ps      51.4 ps       100 ps
skew clk_dsp-clk_qtr, nominal              90.8 ps       13.3 ps       50 ps (plan)
skew clk_half-clk_half, derated            89.4 ps       74.2 ps       100 ps
skew clk_half-clk_half, nominal            49.2 ps       32.2 ps       50 ps (plan)
skew clk_dsp-clk_dsp, derated              88.2 ps       82.6 ps       100 ps
skew clk_dsp-clk_dsp, nominal              56.5 ps       49.2 ps       50 ps (plan)
insertion clk_dsp, latest, derated         363.4 ps      355.2 ps      595 ps
insertion clk_half, latest, derated        352.1 ps      353.7 ps      714 ps
insertion clk_qtr, latest, derated         451.1 ps      352.6 ps      714 ps
port hold, flat, func SS                   -29.7 ps      +39.2 ps      0
port hold, flat, func FF                   -14.9 ps      +18.7 ps      0
hold, flat, all paths, func FF             -14.9 ps      +5.5 ps       0
sign-off hold, FF                          +1.8 ps       +5.0 ps       0
sign-off setup, SS                         +174.3 ps     +274.4 ps     0
flow's hold after detailed route, FF       +5.6 ps       +7.2 ps       -
port skew clk_dsp, sign-off, SS            27.6 ps       35.9 ps       62.5 ps
partition clock pins, extracted, late SS   -             183.2-194.2   220 ps
cells                                      23,020        25,428
own utilization                            56.8 %        57.5 %        51 to 58 %
=========================================  ============  ============  ==================

Means of clock arrival in flat timing, late at SS: partitions' registers 332.6 ps, the top's tree
346.4 ps, clk_half 348.9 ps, clk_qtr 350.8 ps, sample registers 303.6 ps, the chip 333.5 ps.
Hold buffers: 3,118 after the tree, 2,770 at global route (the run of 07:42 UTC: 3,118 and 1,444).

Report lines (run 4)::

    clk_dsp   clk_qtr   hold   derated      51.4     37.3     51.4       314
    clk_qtr   clk_dsp   setup  derated      50.7    -50.7    -37.3        79
    clock_report: 34 passed, 0 failed
    func   ss     clk_dsp             245.5      260.0       24.3       24.3
    func   ff     clk_dsp             459.4      686.5        5.5        5.5
    flat_timing: 56 passed, 0 failed
    crossings: 40 passed, 0 failed
    area_report: 8 passed, 0 failed
    hold/func/FF | 0.005043 ns, u_hist.first_hold[94]$_DFFE_PP_/QN to u_hist_y1.u_macro/wdata_in[34]

Sign-off groups: placement 4 of 4, grid 7 of 7, electrical 13 of 13 (worst slew 295.5 ps of 320),
slack 42 of 42, routing 6 of 6 (0 violations), clocks 22 of 22 pass; ir fails.

Open
----

1. ir fails: 1.64 % VDD, 1.52 % VSS at ``u_hist_y7.u_macro`` (limit 1.2 %), in every run here.
   Sign-off now feeds the grid at the 200 points under the pads (configuration of 07:41 UTC);
   top-pr-01 read 0.80 % fed over all M9 pins. The grid is unchanged here; no run of the older
   layouts on the new feed points was made, so the share of the 2,408 added cells is not measured.
2. The tree stage's estimate puts four partition clock pins 0.1 to 3.0 ps over 220 ps (216.1 to
   223.0 ps); extracted they are 183.2 to 194.2 ps. The balancing step counts 20 ps a delay cell,
   which gives 26 ps there.
3. clk_dsp pairs of a sample register and its next stage read 49.2 ps nominal, against the plan's
   50 ps: the samples lead the top's tree by what the chip's mean lies before it.
4. The routed repair keeps 374 pins at its own edge aims over blocks; sign-off's limits pass.
5. Scan enable paths in the flow (free there, held by case analysis in sign-off) read 57 ps of setup
   at global route when slew repair ran there (run 3); not seen in run 4.

Picture
-------

``top-pr-02-routed.png``: the routed top without the grid's wires, run 4.
