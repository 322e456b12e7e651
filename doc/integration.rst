Integration notes
=================

The block is delivered as one hardened top ``tceq_top`` that contains eight
copies of the hardened partition ``tceq_sc``.
The chip places two such blocks.
Each measured figure below stands once, in the table or line that names its
run; the runs are listed first.

Runs behind the figures
-----------------------

====================  ======================================================
run                   what it is
====================  ======================================================
eco-01                the metal-only supply ECO on release 1.0's routed top
signoff-sc-04         whole sign-off of release 1.1's partition (clean build
                      top-pr-06): SIGNOFF PASS
signoff-top-04        whole sign-off of release 1.1's top (clean build
                      top-pr-06): SIGNOFF PASS
top-pr-07             the release candidate whose layouts are release 1.2's
                      base
top-pr-08             the clean build of release 1.2: both levels from an
                      empty build folder at commit 6f6a599 (partition DEF
                      sha256 4abe0cc19388, top DEF 8ff60bb512e6, the
                      recorded base); its clock report, flat timing,
                      crossing table, area report and scan flush
signoff-top-05        whole sign-off of that top: SIGNOFF PASS
signoff-sc-05         whole sign-off of that partition: SIGNOFF PASS
handoff-04            ``make handoff`` of that build
handoff-01            the hand-off timing against sign-off (release 1.0)
eco-02                release 1.3's functional ECO through two spare cells
                      of release 1.2's routed partition
top-pr-10             the clean build of release 1.4, the speed grade g900:
                      both levels at 1.110 ns from an empty build folder at
                      commit 824b260 (partition DEF 600f74964d47, top DEF
                      708cdb6487aa); its project reports
signoff-sc-07         whole sign-off of that partition: SIGNOFF PASS
signoff-top-07        whole sign-off of that top: SIGNOFF PASS
handoff-06            ``make handoff`` of that build, against release 1.3
top-pr-11             the clean build of release 1.5, the derivative l256:
                      release 1.4's partition and the derivative's top from
                      an empty build folder at commit 6ccf43d; its project
                      reports
signoff-sc-08         whole sign-off of that partition: SIGNOFF PASS
signoff-top-08        whole sign-off of that top: SIGNOFF OPEN (the
                      die-area goal, pending)
handoff-07            ``make handoff`` of that build, against release 1.4
top-pr-12             the clean build of release 1.6, the derivative l256
                      with the tap store in eight ``fakeram7_256x32``:
                      release 1.4's partition and the derivative's top from
                      an empty build folder at commit 6ae0c67 (partition
                      DEF 600f74964d47, top DEF 48a6e8551023); its project
                      reports
signoff-sc-09         whole sign-off of that partition: SIGNOFF PASS
signoff-top-09        whole sign-off of that top: SIGNOFF PASS
handoff-08            ``make handoff`` of that build, against release 1.5
top-pr-13             the clean build of release 1.7, the derivative l256
                      with the repairs of the top: release 1.4's partition
                      and the derivative's top from an empty build folder
                      at commit f1adaa5 (partition DEF 600f74964d47, top
                      DEF fbda3aaf30db); its project reports
signoff-sc-10         whole sign-off of that partition: SIGNOFF PASS
signoff-top-10        whole sign-off of that top: SIGNOFF PASS
handoff-09            ``make handoff`` of that build, against release 1.6
top-pr-14             the clean build of release 1.8, the speed grade g900
                      with the repairs of the top: both levels at 1.110 ns
                      from an empty build folder at commit 933d9a7
                      (partition DEF 600f74964d47, release 1.4's; top DEF
                      2479eba50d47); its project reports
signoff-sc-11         whole sign-off of that partition: SIGNOFF PASS
signoff-top-11        whole sign-off of that top: SIGNOFF PASS
handoff-10            ``make handoff-1.8`` of that build, against release
                      1.4
====================  ======================================================

The layouts hold every RTL change, the AHB slave of commit 8a6e61c
(Resets) among them.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/`` and reads them back (``MANIFEST.txt`` lists each file
with its size and sha256; runs record handoff-01).

===========================  ===============================================
view                         file
===========================  ===============================================
top layout                   ``tceq_top.gds`` (partitions merged; the SRAMs
                             are empty cells: the kit ships no SRAM layout)
top abstract                 ``tceq_top.lef``
top timing                   ``tceq_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
top netlist                  ``tceq_top.v`` (scan stitched)
top parasitics               ``tceq_top.spef``, one file for every corner
partition layout             ``tceq_sc.gds``
partition abstract           ``tceq_sc.lef``
partition timing             ``tceq_sc_ss.lib``, ``_tt.lib``, ``_ff.lib``
partition netlist            ``tceq_sc.v``
partition parasitics         ``tceq_sc.spef``, one file for every corner
constraints                  ``LEVEL.MODE.CORNER.sdc``: ``tceq_top`` and
                             ``tceq_sc``, ``func`` and ``shift``, ``ss``,
                             ``tt`` and ``ff`` (12 files)
crossing table               ``crossings.txt``
list of files                ``MANIFEST.txt``
===========================  ===============================================

1. ASAP7 has one set of RC rules: the flow's extractions of one level at SS,
   TT and FF differ in under 0.01 ohm and 0.00001 fF, so each level has one
   SPEF.
2. The constraints stand alone: each names its generator
   (``flow/handoff/constraints.tcl``) and the commits of its source and of
   the layout, and gives each port budget's clock arrival as a figure of its
   corner where the committed SDC names a reference register.
   Every period, setup floor, uncertainty and bound that the committed SDC
   derives from the core period is a figure of the level's grade: no file
   tests the environment.
   The read-back sources each file with no ``TCEQ_DSP_PERIOD_PS`` set and
   refuses one whose clock periods are not the grade's; ``make
   test-handoff-readback-l256`` shows it refusing a file at 1.25 ns and one
   that tests the environment.
3. Timed from these files alone, the top reads setup 17.2 ps below
   sign-off's at SS and hold 1.6 ps above it at FF (handoff-01): the
   flow's extraction gives up to 7% more capacitance than sign-off's.
   With sign-off's parasitics the same session reads within 1.7 ps.
4. A port budget in these files counts from the register clock pin's early
   arrival for an output's setup and its late arrival for its hold, as the
   router's timer does; sign-off counts the other way. At ``scan_out[9]``
   (SS) that leaves the files 44.0 ps more pessimistic than sign-off.

Each timing view is written with one corner loaded, from
constraints without a driving cell on the clock port, so the fast view holds
the fast clock-to-output.

Changes after hand-off (ECO)
----------------------------

Release 1.3 is a functional change of release 1.2, made in metal only
through two spare cells of the partition.

1. The change as integration sees it: a save of a subcarrier that adapts
   holds one consistent set, the taps at the save's first clk_half edge
   (specification, Tap save and restore; interface, Requests that meet).
   Software no longer needs to freeze a subcarrier for a save, and a
   sequence that freezes first still works.
   ``TAPCMD``, ``TAPSTS``, the leaves and the register map are unchanged,
   and no port of either level changes.
2. The partition's layout differs from 1.2's in metal and vias only:
   every cell keeps its master, place and orientation, and 7 nets are
   routed again (sign-off's frozen check; runs record eco-02).
   The top's own layout is 1.2's byte for byte; its GDS holds the new
   partition in its eight places.
3. The hand-off files that change from 1.2 are the partition's GDS,
   netlist, parasitics and timing views, the top's GDS, netlist views
   that include the partition, and the spare listings
   (``MANIFEST.txt`` lists each file as equal or changed).
   The partition's abstract (LEF) is expected equal.
4. Release 1.2's layouts are the base: ``make base-check`` holds them to
   their recorded sums, and the ECO starts from them.
   Release 1.1 was a metal-only change of 1.0 (two VDD straps beside the
   tap store, runs record eco-01); 1.2 left those straps out, since its
   base meets the top's drop share without them (runs record top-pr-07).
5. Both levels hold spare cells for metal-only changes, placed at
   placement, outside the scan chains, their inputs tied and their outputs
   open. Each cluster is two INVx2, two BUFx2, two NAND2x1, two NOR2x1,
   one AOI21x1, one OAI21x1, one AO22x1 (the kit's LVT library has no MUX2;
   the AO22 with a cluster inverter on its select serves), one SDFHx1
   with D, SI, SE and CLK tied low, and one TIEHI and one TIELO that tie
   the cluster's inputs (NAND and OAI inputs high, the others low).
   Gates and ties are dont_touch; the flops are not, so that the tree
   builder takes them.
6. Names: ``spare_<cluster>_<kind><n>`` for the cells,
   ``spare_<cluster>_tiehi0`` and ``spare_<cluster>_tielo0`` for the ties,
   ``spare_<cluster>_hi`` and ``spare_<cluster>_lo`` for the tie nets.
   The hand-off lists every spare cell with its place, marks the used ones
   with the nets they drive, and counts the free ones by kind
   (``tceq_sc.spares.txt``, ``tceq_top.spares.txt``).

========  ========  =====  =========  ==================  ================================
level     clusters  cells  area       share of cell area  spread (nearest neighbour)
========  ========  =====  =========  ==================  ================================
tceq_sc   12        168    17.15 um2  0.49%               17.1 to 21.5 um, over the core
tceq_top  8         112    11.43 um2  0.38%               27.9 to 44.4 um, along the spine
========  ========  =====  =========  ==================  ================================

7. Spares used by release 1.3, in each of the eight partitions (runs
   record eco-02):

=============  ===========  ==================  ==============================================
spare          cell         drives              inputs
=============  ===========  ==================  ==============================================
spare_9_nand1  NAND2x1      ``eco1_update_n``   the LMS update (``_21195_``) and ``!saving``
spare_9_nor1   NOR2x1       ``eco1_update``     ``eco1_update_n`` and ``tap_cmd_save`` after
                                                its input buffer
=============  ===========  ==================  ==============================================

8. Spares left in the partition: nand 23 of 24, nor 23 of 24, every other
   kind all free (inv 24, buf 24, aoi 12, oai 12, mux 12, dff 12).
   The top's spares are all free.
9. Spare cells count in utilization, not in the instance counts that the
   specification's estimates size (area report, spare lines).
10. To use spares: list the change in mode ``metal`` of the ECO stage
    (``net``, ``gate`` and ``loads`` lines; ``eco/eco1.sc.list`` is the
    example). The stage takes the free spare of each kind nearest to the
    logic it joins, moves its inputs off the cluster's tie net, routes only
    the changed nets, and stops when no free spare serves a gate, when a
    gate needs a flop (it does not stitch a spare flop into a chain), or
    when timing or a limit misses.
    A hold miss is mended with a spare buffer in the list, never with a
    new cell.
11. In mode ``all`` the ECO stage also sizes and moves cells and runs the
    router's repair. It fixes no timing by routing alone (layer or
    detour).

Derivative l256 (releases 1.6 and 1.7)
--------------------------------------

Release 1.6 is the derivative l256 with the tap store in eight ``fakeram7_256x32`` at one address,
behind a clock gate, in an outline sized by the 52% rule (specification, Derivative l256, Tap store
of release 1.6; floorplan document, Derivative l256, the Release 1.6 sections).
Release 1.7 is release 1.6 with the repairs of the top (specification, Repairs of the top): the
same ports, pins, outline, clocks, budgets, tap store and partition, and a new top layout.
In release 1.6, function, registers, leaf count, benches, clocks, port budgets, modes, scan chains
and resets are release 1.5's; release 1.7 changes the function at a frame start and at the reset
ports, the bench run ``reenable`` (the frames checks F1 to F4), and the scan chains by the two
plain synchronizer registers that stay out of them, as Repairs of the top states.
The partition of both is release 1.4's.
Items 1 to 3 hold for both.
The figures of items 4 to 8 are of release 1.7's clean build top-pr-13, its sign-off runs
signoff-sc-10 and signoff-top-10 and its hand-off handoff-09, with release 1.6's (top-pr-12,
signoff-sc-09, signoff-top-09, handoff-08) beside them.

1. Outline: 235.008 x 289.170 um (67,957 um2, aspect 1.23); release 1.5's was 235.008 x 308.880
   um, release 1.4's 238.896 x 271.620 um.
   The chip's floorplan reserves a block 19.71 um shorter than release 1.5's and 17.55 um taller,
   3.888 um narrower than release 1.4's.

==============================  ==============================  ==============================  ==============================
item                            releases 1.6 and 1.7            release 1.5                     release 1.4
==============================  ==============================  ==============================  ==============================
die                             235.008 x 289.170 um            235.008 x 308.880 um            238.896 x 271.620 um
north row ``u_sc0`` to          y = 177.390 um; x = 1.296,      y = 197.100 um; x = 1.296,      y = 159.840 um; x = 1.296,
``u_sc3`` (R0)                  60.048, 118.800, 177.552 um     60.048, 118.800, 177.552 um     61.344, 121.392, 181.440 um
south row ``u_sc4`` to          y = 1.080 um, mirrored about x  the same                        the same
``u_sc7``
channels                        2.376 um                        2.376 um                        3.672 um
spine                           65.61 um                        85.32 um                        48.06 um
tap store                       eight ``fakeram7_256x32`` in    one ``fakeram7_256x256`` at     one ``fakeram7_64x256``
                                four pairs at y = 123.55 um,    (114.534, 112.416) um, R0
                                x = 61.99, 110.38, 131.17,
                                179.50 um
SRAMs                           24                              17                              17
==============================  ==============================  ==============================  ==============================

2. Pins: release 1.4's 784 signal pins, name for name, on the same edges, in the same order along
   each edge, on the same layers and shapes.
   Against release 1.5: west and east pins move down by 9.792 um with the spine's centre (144.585
   um, from 154.440 um); south pins and the east edge stay.
   Against release 1.4: west and east pins move up by 8.832 um; east pins also move 3.888 um west
   with the edge; south pins move west by up to 3.9 um (x scaled by 235.008 / 238.896 and snapped
   to the M7 tracks).
   Sign-off's frozen check holds the ports and their order to release 1.3's (and 1.4's) table.
3. The tap store: ``u_tapstore.g_slice[0].u_macro`` to ``g_slice[7].u_macro``, each holding 32
   bits of a leaf's 256-bit word, clocked through ``u_tapstore.u_gate.u_cell`` (``ICGx2``) only in
   cycles with an access; in scan shift the gate passes every clk_half edge and the store's
   contents are not kept.
4. Power at TT on sign-off's workload at 1.110 ns: the block 170.92 mW at 50,450 Mb/s decoded,
   3.388 pJ/bit, 1.6% under the goal of 3.4435 pJ/bit (release 1.6: 170.97 mW, 3.389 pJ/bit;
   release 1.5: 170.88 mW, 3.387 pJ/bit; release 1.4: 170.26 mW, 3.375 pJ/bit).
   The store's share in release 1.6 is 4.45 mW (release 1.5: 4.74 mW): 0.425 mW of ``macro_mw``
   and 128.9 uW of Liberty leakage a macro, and 2.75 uW a macro at its gated clock pin.
   The store's share in release 1.7 was not extracted.
5. Static drop of the top, from the supply pads to the partitions' pins: VDD 0.919%, VSS 0.847%
   against the 1.2% share (release 1.6: 0.919% and 0.872%; release 1.5: 0.916% and 0.949%); 28
   VDD and 28 VSS pads over the die in both releases (release 1.5: 32 and 31), feed points in
   ``signoff/tceq_top_l256.supply.toml``.
6. Clock: insertion from the ``clk_dsp`` pin, SS derated, 358.8 ps (``clk_dsp``), 356.7 ps
   (``clk_half``), 345.1 ps (``clk_qtr``) (release 1.6: 353.1, 357.4 and 332.0 ps); in both
   releases the SRAMs are clocked 42 ps ahead of the top's registers at the tree's estimate
   (release 1.5: 36 ps).
7. Views: the partition's hand-off files, other than its constraint files, are release 1.4's (and
   1.5's and 1.6's) byte for byte.
   Release 1.7's hand-off against release 1.6's (handoff-09): 9 files equal (the partition's
   layout, abstract, timing models, netlist, parasitics and spare listing, and the top's
   abstract), 20 changed (the partition's constraint files, written as figures, every other top
   file and the crossing table).
   Release 1.7's top drops into release 1.6's place: its abstract is release 1.6's byte for byte.
   Release 1.6's hand-off against release 1.5's (handoff-08): the partition's 14 files equal,
   every top file changed (15).
   Release 1.6's top abstract has a new outline and new pin positions: release 1.6 and 1.7 drop
   into the place of neither release 1.5 nor release 1.4.
8. Spare cells at the top: 9 clusters, 126 cells, 0.37% of the cell area in both releases, listed
   in ``tceq_top.spares.txt``.

Derivative l256 (release 1.5)
-----------------------------

Release 1.5 is a hub for up to 256 leaves: release 1.4's function and partition, with the
converged taps of 256 leaves in one ``fakeram7_256x256`` and a new top outline around it
(specification, Derivative l256; floorplan document, Derivative l256).
Every figure below is of the clean build top-pr-11 and its sign-off runs signoff-sc-08 and
signoff-top-08.

1. Clocks, port budgets, modes, scan chains and resets are release 1.4's (Speed grade g900).
2. Outline: 235.008 x 308.880 um (72,589 um2; release 1.4: 238.896 x 271.620 um).
   The spine is 85.32 um tall, set by the tap store standing upright; the chip's floorplan must
   reserve the taller block.

==============================  ====================================  ====================================
item                            release 1.5                           release 1.4
==============================  ====================================  ====================================
die                             235.008 x 308.880 um                  238.896 x 271.620 um
north row ``u_sc0`` to          y = 197.100 um; x = 1.296, 60.048,    y = 159.840 um; x = 1.296, 61.344,
``u_sc3`` (R0)                  118.800, 177.552 um                   121.392, 181.440 um
south row ``u_sc4`` to          y = 1.080 um, mirrored about x        y = 1.080 um, mirrored about x
``u_sc7``
channels                        2.376 um                              3.672 um
spine                           85.32 um                              48.06 um
tap store                       ``fakeram7_256x256`` at (114.534,     ``fakeram7_64x256``
                                112.416) um, R0
==============================  ====================================  ====================================

3. Pins: release 1.4's 784 signal pins, name for name, on the same edges, in the same order
   along each edge, on the same layers and shapes.
   West and east pins move up by 18.624 um with the spine; east pins also move 3.888 um west
   with the edge; south pins (``ahb_*``, ``hclk``, resets, scan ports, ``clk_dsp`` at the
   southwest corner) move west by up to 3.9 um, their x scaled by 235.008 / 238.896 and snapped to
   the M7 tracks.
   Sign-off's frozen check holds the ports and their order to release 1.3's (and 1.4's) table.
4. Registers: ``LEAF0`` to ``LEAF7`` take eight bits and six read-only words ``LEAFVLD2`` to
   ``LEAFVLD7`` (0x064 to 0x078) give the valid bits of leaves 64 to 255 (interface, Derivative
   l256).
   A release 1.4 driver runs unchanged on leaves 0 to 63; software tells the derivative by
   writing 0xFF to a ``LEAF`` register and reading 0xFF back (0x3F on release 1.4).
5. Power at TT on sign-off's workload at 1.110 ns: the block 170.88 mW at 50,450 Mb/s decoded,
   3.387 pJ/bit, 1.6% under the goal of 3.4435 pJ/bit (release 1.4: 170.26 mW, 3.375 pJ/bit).
   The 256x256 counts at 3.4 mW: the requirements' 3.0 mW for the 64x256 plus the leakage of its
   three times more bit cells by its Liberty (floorplan document, Derivative l256, Power).
6. Static drop of the top, from the supply pads to the partitions' pins: VDD 0.916%, VSS 0.949%
   against the 1.2% share (release 1.4: 1.132% and 0.960%); 32 VDD and 31 VSS pads over the die.
7. Views: the partition's hand-off files are release 1.4's byte for byte; every top file changes
   (handoff-07 ``MANIFEST.txt``, each with its reason).
   The top's abstract has the new outline and pin positions; it is no drop-in for release 1.4.
8. Spare cells at the top: 9 clusters, 126 cells, listed in ``tceq_top.spares.txt``; the
   partition's are release 1.4's.
9. Open: the locked goal of at most 68,500 um2 of die is not met (72,589 um2): a tap store 84.0 um
   tall cannot stand in a shorter spine, and it cannot turn on its side.

Speed grade g900 (releases 1.4 and 1.8)
---------------------------------------

Release 1.4 is release 1.3's function at a core period of 1.110 ns, a new all-layer
implementation of both levels (specification, Speed grades; floorplan document, Speed grade
g900).
Release 1.8 is release 1.4 with the repairs of the top (specification, Repairs of the top): the
same ports, pins, outline, clocks, budgets and partition, and a new top layout.
Both drop into release 1.3's chip floorplan.
Items 1 to 3 and 5 hold for both; the figures of items 4 and 6 to 9 are of release 1.8's clean
build top-pr-14, its sign-off runs signoff-sc-11 and signoff-top-11 and its hand-off handoff-10,
with release 1.4's (top-pr-10, signoff-top-07, handoff-06) beside them.

1. Clocks. The period is 1.110 ns, not 1.111 ns: the benches make ``clk_dsp`` from half the
   period at a resolution of 1 ps (design review S2).

==================================  ======================  ==========================  ============
clock                               period at g900          setup / hold uncertainty    release 1.3
==================================  ======================  ==========================  ============
clk_dsp                             1.110 ns (900.9 MHz)    37.5 / 10 ps                1.25 ns
clk_half (nine divide-by-2 gates)   2.220 ns                75 / 10 ps                  2.5 ns
clk_qtr (divide-by-4 gate)          4.440 ns                150 / 10 ps                 5.0 ns
hclk                                4.0 ns                  120 / 10 ps                 4.0 ns
shift mode, clk_dsp and hclk        10 ns                   300 / 10 ps                 10 ns
==================================  ======================  ==========================  ============

2. Port budgets. The requirements' figures in picoseconds stay; the shares of the period follow it.

========================================  ==========  ========  ========================================  ==========
ports                                     edge        clock     budget at g900                            release
                                                                                                          1.3
========================================  ==========  ========  ========================================  ==========
rx_*, div_align                           west        clk_dsp   in 500 ps max, 0 min                      as 1.3
dec_data, dec_valid, dec_phase            east        clk_qtr   out 2.0 ns max, 0 min                     as 1.3
ahb_*                                     south       hclk      in and out 2.2 ns max, 0 min              as 1.3
scan_in[34:0], scan_out[34:0], scan_en,   south       clk_dsp   444.0 ps max (40% of the core period), 0  0.5 ns
scan_mode, in mode func                                         min
scan_in[35], scan_out[35], in mode func   south       hclk      444.0 ps max (40% of the core period), 0  0.5 ns
                                                                min
partition ports on clk_dsp (tceq_sc)      spine edge  clk_dsp   444.0 ps max (40%), 0 min                 0.5 ns
partition ports on clk_half (tceq_sc)     spine edge  clk_half  888.0 ps max (40%), 0 min                 1.0 ns
rst_n, hresetn                            south       none      1.110 ns to the synchronizer              1.25 ns
========================================  ==========  ========  ========================================  ==========

3. Same outline, pins and ports as release 1.3.
   The partition is 56.376 x 110.700 um with 292 signal pins on its spine edge; the top is
   238.896 x 271.620 um with 784 signal pins.
   Sign-off's frozen check holds both levels' layouts to release 1.3's DEF (partition: pins, pin
   order, outline; top: ports, pins, outline), and the hand-off's ``MANIFEST.txt`` states that
   each abstract (LEF) keeps release 1.3's outline and every signal pin's name, direction, layer
   and shape (``flow/handoff/dropin.py``).
4. Power at TT on sign-off's workload at 1.110 ns: the block 170.17 mW at 50,450 Mb/s decoded,
   3.373 pJ/bit (release 1.4: 170.26 mW, 3.375 pJ/bit; release 1.3: 154.27 mW at 44,800 Mb/s,
   3.444 pJ/bit); each partition 11.161 mW (release 1.3: 9.946 mW).
   The SRAMs count at the requirements' 1.5 and 3.0 mW each (27.0 mW), which do not scale with
   the clock.
5. Timing views: each level's Liberty at SS, TT and FF is written from the func constraints at
   1.110 ns, one corner a session, without the driving cell on the clock port.
   The hand-off's constraint files give the grade's periods and budgets resolved for each corner,
   as figures (Hand-off views, item 2).
6. Insertion from the ``clk_dsp`` pin, SS with 5% derate: ``clk_dsp`` 368.9 ps, ``clk_half``
   370.4 ps, ``clk_qtr`` 340.2 ps (latest register), within the grade's 528 and 634 ps
   (clock report, top-pr-14; release 1.4: 368.2, 370.3 and 341.9 ps).
7. Spare cells: 12 clusters (168 cells, 0.49% of the cell area) in the partition and 8 clusters
   (112 cells, 0.38%) at the top, all free, named and listed as in release 1.3
   (``tceq_sc.spares.txt``, ``tceq_top.spares.txt``).
8. Both abstracts, ``tceq_sc.lef`` and ``tceq_top.lef``, are release 1.3's byte for byte in both
   releases.
   Release 1.8's hand-off against release 1.4's (handoff-10): 9 files equal (the partition's
   layout, abstract, timing models, netlist, parasitics and spare listing, and the top's
   abstract), 20 changed (the partition's constraint files, written as figures, every other top
   file and the crossing table).
9. Timing from the hand-off files alone (``make handoff-timing-1.8``, handoff-10) is within
   11.8 ps of sign-off in func register setup (28.7 ps in shift; pessimistic) and 2.9 ps in hold
   (optimistic), and up to 66.1 ps pessimistic at the outputs.

Clocks
------

=============  ==========================  =================  ======================================
clock          entry                       period             note
=============  ==========================  =================  ======================================
``clk_dsp``    south edge at the           1.25 ns (800 MHz)  trunk on M6/M7 north beside ``u_sc4``
               southwest corner, on M7                        to the spine's west end
``hclk``       south edge                  4.0 ns (250 MHz)   asynchronous to ``clk_dsp``
clk_half       inside: nine divide-by-2    2.5 ns             does not leave the block
               clock gates
clk_qtr        inside: one divide-by-4     5.0 ns             does not leave the block;
               clock gate                                     ``dec_phase`` gives its phase
=============  ==========================  =================  ======================================

Insertion delay from the pin, mode func, SS, 5% derate, in ps; clock report
of top-pr-08.
No FF figures are recorded.

=====================================  =========  ======  ======  ========  =====
sinks                                  registers  latest  mean    earliest  limit
=====================================  =========  ======  ======  ========  =====
clk_dsp registers                      21,960     360.9   340.5   278.6     595
clk_half registers                     10,838     360.5   340.9   253.0     714
clk_qtr registers                      233        322.6   320.8   277.4     714
hclk registers, from the ``hclk`` pin  449        114.2   111.4   94.2      -
=====================================  =========  ======  ======  ========  =====

The eight partition clock pins lie at 205.0 to 217.7 ps, late at SS, at the
clock tree stage's estimate of top-pr-08 (the floorplan's share is 220 ps).
The limits are the floorplan's insertion shares (Floorplan and clocking,
Clock tree).

``div_align``
-------------

=============================  ==================================================
item                           value
=============================  ==================================================
port                           west edge, on clk_dsp; one register samples it,
                               with no synchronizer, so it comes from the
                               chip's clk_dsp logic
budget                         as the sample inputs (Port budgets)
pulse                          high for one clk_dsp cycle or more; each rising
                               edge gives one clear; low for one cycle or more
                               between pulses
clear                          all ten divider counters (nine clk_half, one
                               clk_qtr) clear on the fourth clk_dsp edge after
                               the edge that first samples ``div_align`` high
divided edges after it         clk_half rises on the sixth such edge and
                               clk_qtr on the eighth, then every second and
                               every fourth edge
one phase from every pulse     bench run ``dec_phase`` (signoff-top-04): every
                               pulse gives one phase; a pulse in the current
                               phase moves nothing, decisions unchanged in
                               traffic
use                            a pulse that moves the phase only with every
                               subcarrier disabled (Hartebeest-TCEQ
                               specification, Reset sequence)
=============================  ==================================================

The edge counts come from the RTL (``top_clk``, ``sc_clk``); the
divider-phase check holds the periods and high times on the RTL only.

``dec_phase`` and the FEC decoder
---------------------------------

1. ``dec_phase`` may toggle once more at a clk_qtr edge one to three clk_dsp
   edges after ``rst_n`` falls; from the next clk_qtr edge it is 0 until the
   top's logic leaves reset, and then toggles at every clk_qtr rising edge.
2. ``dec_data`` and ``dec_valid`` change only at those edges.
   ``dec_valid[i]`` high for one clk_qtr cycle marks one word of four
   decisions of subcarrier ``i``.
3. The output budget counts capture at the next clk_qtr edge.
   So the decoder's 200 MHz capture clock rises on the clk_dsp edges on
   which clk_qtr rises.
4. ``dec_phase`` names those edges: it changes after them and is stable
   for the output budget before the next one (Port budgets).
   A ``div_align`` pulse from the decoder's own divide-by-4 sets them
   instead (``div_align``).
5. The decoder finds those edges again after every ``rst_n`` and every
   ``div_align`` pulse that moves the phase.

Resets
------

==========================  ====================================================
reset                       what it does
==========================  ====================================================
``rst_n`` alone             the clk_dsp side resets, released through a
                            two-flop synchronizer on clk_dsp; ``rst_sync_n``
                            stays low 16 clk_dsp cycles after the synchronized
                            release and ``div_clr`` pulses 8 cycles after it;
                            the dividers keep running; ``dec_valid`` is 0 from
                            the first clk_qtr edge after ``rst_n`` falls; leaf
                            valid bits clear; the hclk copies keep their values
                            and are sent again after release, ``STATUS[1]``
                            high until done; an access to a clk_dsp register
                            gets ERROR while ``STATUS[0]`` is 1
``hresetn`` alone           the AHB slave's logic resets from the second hclk
                            edge after ``hresetn`` falls, released through a
                            two-flop synchronizer on hclk; the clk_dsp side and
                            the hclk copies keep their values; no register
                            transfer starts until the clk_dsp side's
                            acknowledge is seen low
both                        every register takes its reset value; the hclk
                            copies clear where the two resets overlap at an
                            hclk edge (interface, Resets)
==========================  ====================================================

Rules for the chip:

1. Both resets assert asynchronously.
   The constraints bound each to one clk_dsp period to its synchronizer and
   check no removal.
2. ``clk_dsp`` runs through ``rst_n``: the dividers and the synchronous
   resets behind the synchronizer need its edges.
3. ``hresetn`` must stay low for two hclk cycles or more.
   While ``hresetn`` is low, ``ahb_trans`` is IDLE (AHB-Lite).
   The master's reset covers the block's ``hresetn``, or the master holds
   IDLE.
   From the second hclk rising edge after ``hresetn`` falls until the slave's
   logic leaves reset, ``ahb_readyout`` is 1 and ``ahb_resp`` is OKAY, and no
   transfer is taken.
   A write whose data phase ends at the first hclk edge after ``hresetn``
   falls is taken whole; one that ``hresetn`` cuts later is not taken
   (interface, Resets).
4. A master may start a transfer in the first hclk cycle after ``hresetn``
   rises.
   A transfer in the two hclk cycles after the release waits with
   ``ahb_readyout`` low until the slave's logic leaves reset, then
   completes (commit 8a6e61c).
5. A reset may move the divided clocks' phase (``dec_phase``).

Port budgets
------------

Each budget is the time outside the block (input or output delay), counted
from the mean clock arrival at the registers of ``tceq_top``, the
partitions' registers included (Hartebeest-TCEQ interface, first section).

=========================================  =====  =======  ==================  ======================
ports                                      edge   clock    mode func           mode shift
=========================================  =====  =======  ==================  ======================
``rx_data``, ``rx_valid``, ``rx_frame``,   west   clk_dsp  in 0.5 ns max,      in 4.0 ns max, 0 min
``div_align``                                              0 min
``dec_data``, ``dec_valid``,               east   clk_qtr  out 2.0 ns max,     out 4.0 ns max, 0 min,
``dec_phase``                                              0 min               on clk_dsp
``ahb_*`` inputs                           south  hclk     in 2.2 ns max,      in 4.0 ns max, 0 min
                                                           0 min
``ahb_readyout``, ``ahb_resp``,            south  hclk     out 2.2 ns max,     out 4.0 ns max, 0 min
``ahb_rdata``                                              0 min
``scan_in[34:0]``, ``scan_out[34:0]``,     south  clk_dsp  0.5 ns max, 0 min   4.0 ns max, 0 min
``scan_en``, ``scan_mode``
``scan_in[35]``, ``scan_out[35]``          south  hclk     0.5 ns max, 0 min   4.0 ns max, 0 min
``rst_n``, ``hresetn``                     south  none     1.25 ns to the      10 ns to the
                                                           synchronizer        synchronizer
=========================================  =====  =======  ==================  ======================

1. Drivers and loads: a BUFx4 at each input, a BUFx8 at each clock input,
   9 fF at each output.
2. The top's own sign-off sees the partitions as timing views, so its mean
   covers the top's own registers only.
   Flat timing of top-pr-08 checks the ports against the whole block's
   mean: hold +3.4 ps at FF (``rx_data[28]`` into ``u_in.edge_data[28]``),
   mode func; at SS the worst clk_dsp hold lies inside a partition (+22.3 ps).
3. The committed constraints take that reference from the sign-off
   command's SDC procedure ``at_mean_arrival``; the hand-off constraints
   give it as a figure (Hand-off views), so they load in any timer.

Modes and scan
--------------

=========  ===========================================================
mode       settings at the ports
=========  ===========================================================
``func``   ``scan_mode`` = 0, ``scan_en`` = 0
``shift``  ``scan_mode`` = 1, ``clk_dsp`` and ``hclk`` at 100 MHz;
           every divider gate passes every clk_dsp pulse
=========  ===========================================================

Scan chains; flops and output sense from the scan flush of top-pr-08.
Spare flops (``spare_*``) stand outside every chain.

==========  =========================================  =======  ==================  ========
chains      ports                                      clock    flops               output
==========  =========================================  =======  ==================  ========
0 to 31     ``scan_in[4i+3:4i]``,                      clk_dsp  903, 903, 903, 901  inverted
            ``scan_out[4i+3:4i]``: partition                    in each partition
            ``u_sc<i>``
32, 33      ``scan_in[33:32]``, ``scan_out[33:32]``    clk_dsp  1,378 each          upright
34          ``scan_in[34]``, ``scan_out[34]``          clk_dsp  1,376               upright
35          ``scan_in[35]``, ``scan_out[35]``          hclk     447                 inverted
all         36 chains                                  -        33,459              -
==========  =========================================  =======  ==================  ========

No chain holds more than 2,000 flops or mixes clk_dsp and hclk registers
(Hartebeest-TCEQ interface, Scan).
ASAP7's scan flop has only an inverted output, so a chain may invert the
shifted data.

Registers
---------

AHB-Lite slave on hclk; bits and reset values in the Hartebeest-TCEQ
interface, Registers.

==================  ============================  ======  ========
offset              register                      access  domain
==================  ============================  ======  ========
0x000               ``ENABLE``                    rw      clk_dsp
0x004               ``FREEZE``                    rw      clk_dsp
0x008               ``STEP``                      rw      clk_dsp
0x010 to 0x02C      ``LEAF0`` to ``LEAF7``        rw      clk_dsp
0x030               ``TAPCMD``                    wo      clk_dsp
0x034               ``TAPSTS``                    ro      clk_dsp
0x038, 0x03C        ``LEAFVLD0``, ``LEAFVLD1``    ro      clk_dsp
0x040               ``STATUS``                    ro      hclk
0x044               ``ID`` (0x54434551)           ro      hclk
0x048 to 0x060      ``TAPWORD0`` to ``TAPWORD6``  ro      clk_dsp
==================  ============================  ======  ========

1. Word accesses only: ``ahb_size`` other than 2 is an access to an
   unmapped address.
2. An unmapped address reads 0 and ignores writes, with an OKAY response.
3. A clk_dsp register gets the two-cycle ERROR response while
   ``STATUS[0]`` is 1; ``STATUS`` and ``ID`` answer OKAY in every state.
4. The slave reads neither ``ahb_addr[1:0]``, ``ahb_trans[0]`` nor
   ``ahb_wdata[31:24]``.

Power
-----

==================================  ==================================================
item                                value
==================================  ==================================================
grid layers                         partition M1 to M5, supply pins on M5; top M6 to
                                    M9, joining the partitions from M6
block supply pins                   the top's M9 straps, VDD and VSS
M8 and M9 strap widths and pitches  2.0 um on 6.48 um a rail, M7 0.544 um on 5.4
                                    um; derived in the floorplan document
                                    (Floorplan and clocking, Top grid sizes)
pads assumed above the block        16 um pads on a checkerboard centred on the die,
                                    VDD and VSS alternating; a rail's nearest pads
                                    50 um apart (``flow/top/pdn.tcl``)
feed points                         on each rail's M9 straps under its pads; 360
                                    on VDD and 340 on VSS (signoff-top-04)
==================================  ==================================================

Static drop, TT, against the 3% a rail of the requirements:

=====================================  =======  ===============================  ==============
level                                  share    measured                         run
=====================================  =======  ===============================  ==============
partition, from its M5 pins            1.8%     0.17%                            signoff-sc-04
top, from the pads to the partition    1.2%     VDD 0.855% at ``u_sc5``'s        signoff-top-04
pins                                            supply pin, VSS 0.867% at
                                                ``u_sc1``
=====================================  =======  ===============================  ==============

A partition cell sees the top's drop at the partition pins plus its own.
Block power: 155.53 mW at TT with the workload's activity, each partition
counted at 10.08 mW (signoff-top-04).

SRAM views
----------

=========================  =====  ======================  ===============================================
macro                      count  use                     view and what is taken
=========================  =====  ======================  ===============================================
``fakeregfile_64x64``      16     history, two a          typical timing view only; power taken as 1.5 mW
                                  partition               each
``fakeram7_64x256``        1      tap store               typical timing view only; power taken as 3.0 mW
=========================  =====  ======================  ===============================================

1. Paths that touch a macro are estimates; the constraints derate the
   macros' cells by 10% early and late.
2. Block power and static drop rest on the taken macro powers, so they are
   estimates.
3. Layout checks take the macros as black boxes with their LEF pins
   (signoff-top-04).
