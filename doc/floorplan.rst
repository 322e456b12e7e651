Floorplan and clocking
======================

The die follows the data flow.
Samples enter at the west end of a horizontal SRAM spine and decisions
leave at its east end.
The eight partitions stand in two rows of four on either side of the spine,
each with its pin edge on the spine.

Sizes
-----

The sizes below are derived from the estimates of the specification.
The README gives the measured ones with their runs.

=====================================  =====================================  ==============
item                                   derivation                             value
=====================================  =====================================  ==============
partition cell area                    28,000 instances x 0.13 um2            3,640 um2
partition outline                      3,640 um2 / 0.58, aspect 1:2           56 x 112 um
top cell area                          13,000 instances x 0.13 um2            1,690 um2
history macros                         16 x 8.36 x 28.0 um                    3,745 um2
tap store macro                        33.25 x 46.8 um                        1,556 um2
top's own area at 52%                  (1,690 + 3,745 + 1,556) / 0.52         13,440 um2
macro row length                       16 x 8.36 + 33.25 um                   167 um
spine height                           46.8 um macro plus two 1.6 um rows     50 um
die width                              4 x 56 um + 3 channels of 4 um         236 um
die height                             2 x 112 um + 50 um                     274 um
=====================================  =====================================  ==============

The top's own area is the die minus the eight partition outlines.
At 236 x 274 um it is 64,664 - 8 x 6,272 = 14,488 um2, so the planned
top sits at 48% and the spine has room for growth.

Utilization
-----------

Utilization is cell area over the outline.

1. Partition: logic cells over the core, the rows' extent.
2. Top: logic cells and the 17 SRAMs over the top's own area, the die
   less the eight partition outlines.
3. Well-tap, fill and decap cells count in neither.

Where the target is read
~~~~~~~~~~~~~~~~~~~~~~~~

1. The requirements list the utilization among their targets (Targets):
   58% in the partition and 52% in the top's own area.
   The outline of each level is sized from them at the floorplan, and the
   final figure is stated against them too.
2. Each target is read at the floorplan: the synthesized cells,
   every flop swapped for its scan flop, plus the SRAMs, over the outline
   that the floorplan stage sizes from them.
   The partition's floorplan stage sizes its core from 58% of that cell
   area; the top's floorplan stage sizes its die from 52% of cells and
   SRAMs.
3. Placement repair, the clock tree and hold repair add cells into the room
   that the target leaves: 42% of the core, 48% of the own area.
   They do not move the outline.
   The rows after placement and final show that growth against the target.
4. The project allows up to 6 points of that growth: the floorplan test of
   the placed partition (57 to 64%) and the area report on both final
   layouts (57 to 64%, 51 to 58%).
   No document of the requirements sets this allowance.
   The top's floorplan test reads 51 to 53% at the power stage.

Figures of the clean build top-pr-05
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Areas in um2.
Floorplan and after-placement figures are the stage logs' ``stage ...:
... utilization`` and ``floorplan:`` lines.
The final stages' logs print none; their figures are computed from the
final DEF (``12_final``, sha256 ec5c60af3aa3; ``13_final``, sha256
6dc22cc1ab05): each placed cell's LEF size summed, well-tap, fill and
decap cells aside, over the rows' extent or the die less eight partition
outlines.
The same computation on every earlier stage's DEF gives the log's figure
to 0.1 um2, and the area report of top-pr-05 reads the same final figures.

========  ====================================  =========  =========  ========  ===========  ======  =====================
level     stage                                 cell area  SRAM area  outline   utilization  target  met or over
========  ====================================  =========  =========  ========  ===========  ======  =====================
tceq_sc   floorplan, synthesized (1_floorplan)  3,145.1    -          5,884.6   53.4%        58%     met
tceq_sc   floorplan, scan flops (2_scan_swap)   3,408.3    -          5,884.6   57.9%        58%     met; read here
tceq_sc   after placement (6_place_repair)      3,448.3    -          5,884.6   58.6%        58%     over by 0.6 points
tceq_sc   final (12_final)                      3,572.7    -          5,884.6   60.7%        58%     over by 2.7 points
tceq_top  floorplan, scan flops (1_floorplan)   2,446.1    5,301.4    14,962.3  51.8%        52%     met; read here
tceq_top  after placement (7_place_repair)      2,727.7    5,301.4    14,962.3  53.7%        52%     over by 1.7 points
tceq_top  final (13_final)                      3,185.9    5,301.4    14,962.3  56.7%        52%     over by 4.7 points
========  ====================================  =========  =========  ========  ===========  ======  =====================

1. The partition's floorplan stage writes the synthesized netlist with
   plain flops (53.4%); its core is sized from the scan-swapped area
   (3,408.3 um2 / 0.58 = 5,876.4 um2, snapped to rows and sites:
   5,884.6 um2), which the scan-swap stage then places.
2. The top's floorplan stage swaps the flops before it sizes the die:
   (2,446.1 + 5,301.4) / 0.52 = 14,899.0 um2 needed, 14,962.3 um2 after the
   channel and spine steps.
3. Instances: partition 22,418 at the floorplan, 23,442 after placement,
   24,638 final; top 14,210, 17,822 and 23,649.

Open: growth over the target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step's added cells by kind, from the DEFs of top-pr-05 (cells that
the step added, by instance name; resizing is the area change of the
cells that it kept).

1. Top, floorplan to after placement: +281.6 um2, +1.9 points.
   1,389 slew and load buffers 136.6 um2; 1,322 tie cells 57.8 um2;
   770 port buffers 54.8 um2; 131 timing buffers 12.8 um2; resizing
   +19.5 um2.
2. Top, after placement to final: +458.2 um2, +3.1 points.
   The hold buffers are the cause: 4,498 of the top's 23,649 instances,
   334.2 um2, 2.2 points.
   Then 341 clock tree cells 61.9 um2, 582 slew and load buffers 44.7 um2,
   203 partition output buffers 20.7 um2, 177 wire buffers 15.0 um2,
   134 timing buffers 10.0 um2; less resizing (-19.5 um2) and 107 cells
   removed (8.4 um2).
   Without its hold buffers the final top reads 54.5%.
3. Partition, after the scan swap to after placement: +40.0 um2,
   +0.7 points: 998 repair buffers 82.3 um2, 348 rebuilt logic cells
   28.0 um2, 289 port buffers 18.6 um2, 6 tie and slew cells 0.4 um2;
   less 617 cells removed (44.5 um2) and resizing (-44.8 um2).
4. Partition, after placement to final: +124.4 um2, +2.1 points:
   1,068 hold buffers 63.0 um2 (1.1 points), 178 clock buffers 31.3 um2,
   one repair buffer 0.3 um2, resizing +32.9 um2; less 51 cells removed
   (3.1 um2).

Risk: 1.3 points (194.5 um2) are left below the project's 58% allowance
for the top, about 2,600 more hold buffers at their final mean of
0.074 um2.
Failing case: hold repair adds them (Design review, R4).
Fix: fewer hold buffers at their causes (the sample registers' branch and
the divided branches' residue), not a larger die.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Areas in um2, spare cells included (17.15 um2 in the partition, 11.43 um2 at the top), from the
stage logs and the area report of the release's layouts (top-pr-07, whose base sums the clean
build top-pr-08 reproduced).

========  ===================================  =========  =========  ========  ===========  =========================
level     stage                                cell area  SRAM area  outline   utilization  target
========  ===================================  =========  =========  ========  ===========  =========================
tceq_sc   floorplan, scan flops (2_scan_swap)  3,408.3    -          5,884.6   57.9%        58% at the floorplan: met
tceq_sc   after placement (6_place_repair)     3,465.8    -          5,884.6   58.9%        -
tceq_sc   final (12_final)                     3,530.1    -          5,884.6   60.0%        60.0% final (1.2): met
tceq_top  floorplan, scan flops (1_floorplan)  2,445.6    5,301.4    14,962.3  51.8%        52% at the floorplan: met
tceq_top  after placement (7_place_repair)     2,671.1    5,301.4    14,962.3  53.3%        -
tceq_top  final (13_final)                     2,972.1    5,301.4    14,962.3  55.3%        55.0% final (1.2): open
========  ===================================  =========  =========  ========  ===========  =========================

Against the requirements' targets, both levels meet them at the floorplan (57.9% against 58%,
51.8% against 52%) and are over them at the final layout: the partition by 2.0 points (60.0%
against 58%), the top by 3.3 points (55.3% against 52%).
The growth comes after the floorplan, from placement repair, the clock tree and hold repair, which
add cells into an outline that does not move (Open: growth over the target).
Release 1.3 adds no cell: its ECO uses spare cells already placed, so its final figures are 1.2's.

1. Against 1.1 the partition's final area fell by 42.6 um2 (hold buffers 1,068 to 541, the clock
   gates kept at ICGx4, power recovery) while its spare cells added 17.15 um2.
2. The top's final area fell by 213.8 um2: 1,230 tie cells (53.8 um2), hold buffers 4,498 to
   1,859, power recovery; its spare cells added 11.43 um2.
   It stays 0.3 points over 55.0%: the hold buffers of the sample ports, the SRAM inputs and the
   crossings (runs record top-pr-07) are the growth that remains.

Placement
---------

1. North row ``u_sc0`` to ``u_sc3`` and south row ``u_sc4`` to ``u_sc7``,
   west to east.
2. The south row is the north row's layout mirrored about x, so every pin
   edge faces the spine.
3. Channels between partitions are 2 to 6 um wide and hold only routing and
   power; the limit is 12 um.
4. The 17 macros stand upright in one row in the spine.
   The pin edges of neighbouring macros face a shared corridor with room for
   about five hold buffers an input.
5. Each partition's pair of history macros stands as near its pins as the
   row allows.
   The centre partitions' pairs may sit up to 20 um outward of them.
6. The top's own logic fills the spine around the macros.

Pins
----

===================  ============================================
edge                 ports
===================  ============================================
west                 ``rx_data``, ``rx_valid``, ``rx_frame``, ``div_align``
east                 ``dec_data``, ``dec_valid``, ``dec_phase``
south                ``ahb_*``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
southwest corner     ``clk_dsp``
===================  ============================================

Every partition pin is on its spine edge on M5.

Power
-----

1. The partition grid is M1 to M5, with its supply pins on M5.
2. The top grid is M6 to M9 and joins the partitions from M6.
3. The 3% static drop of the requirements is shared: at most 1.8% inside
   the partition from its M5 pins, and at most 1.2% in the top down to the
   partition pins.
   Each level's sign-off configuration holds its share.
4. Sign-off takes 1.5 mW for each two-port SRAM and 3 mW for the 64x256,
   and adds each SRAM's Liberty clock-pin energy: 1.345 pJ an edge, 1.08 mW
   a clock pin at clk_half's 400 MHz.
   A history macro then draws 3.66 mW (5.2 mA at 0.7 V), the tap store
   4.08 mW (5.8 mA).
5. The chip's bumps above the block are 16 um pads, a rail's nearest pads
   50 um apart: 28 pads a rail over the die, 7.9 mA a pad on average at the
   block's 155.5 mW (TT, runs record top-pr-04).

Top grid sizes
~~~~~~~~~~~~~~

Sheet resistances are the platform's RC rules at each layer's minimum
width: 0.380 ohm/sq on M6, 0.401 on M7, and M7's value on M8 and M9.
Widths and pitches are per rail; VDD and VSS alternate.

=========  ==================  ==============================================================
layer      strap               derivation
=========  ==================  ==============================================================
M9, M8     2.0 um, 6.48 um     The spread from a pad to its 25 um half-spacing: 7.9 mA x
                               (0.401 x 6.48 / 2.0 / 2) / 2 pi x ln(25 / 8) = 0.9 mV (0.13%);
                               1.6 um at 10.8 um gave 0.28%. 2.0 um is the deck's widest
                               (M8.W.5, M9.W.5); 6.48 um leaves 1.24 um between rails, over
                               the 1.0 um of long wires (M8.S.8, M9.S.8). No signal uses them.
M7         0.544 um, 5.4 um    A history macro is 8.36 um wide: at 5.4 um every macro has an
                               M7 strap above it. At 10.8 um some had none, and their 5.2 mA ran
                               up to 5.4 um along M6 (7.1 ohm a strap, 5 straps): about 3.7 mV.
M6         0.288 um, 5.4 um    Unchanged; doubling its width gained 0.06 points and takes 5% of
                               a routing layer.
M5 (SRAM)  0.216 um, 1.08 um   Eight straps across a history macro, one across each 1.08 um of
                               the tap store; each joins every M4 supply stripe that it crosses.
=========  ==================  ==============================================================

The grid generator ends an SRAM strap at its outermost via.
On the tap store that left the first and the last of its 61 M4 supply
stripes joined near one end only: 152 ohm of M4 to the far end, and 1.0%
of drop there.
The power stage extends each SRAM strap onto every stripe that it crosses
and adds the grid's M4-M5 via.
With these sizes sign-off read 0.91% on VDD and 0.87% on VSS against the
top's 1.2% on the layout of top-pr-04, and 1.063% and 0.867% on the clean
build top-pr-05 (signoff-top-03).
Its worst pin is one buffer west of the tap store's south-west corner.
Release 1.1 adds an M5 strap along the tap store's west and east edges
(Supply ECO of release 1.1): 0.855% on VDD and 0.867% on VSS.

Supply ECO of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the routed top of release 1.0 in metal only (ECO
stage, ``flow/top/eco.list``; runs record eco-01).

1. Cause.
   The rows beside the tap store's west edge end at x = 116.802 um.
   The top grid's M5 straps stand at 0.3 + 5.4 k um; the one at 117.42 um
   falls inside the tap store, so the last VDD strap west of it is at
   x = 112.08 um, and its rails run 4.7 um further on M1 and M2 alone
   (0.018 um wide).
   The worst VDD pin of 1.0 sits at those rails' east end: 7.44 mV
   (1.063%) at (116.6, 114.75 um), the drop rising 3.2 mV from the strap
   to the end (signoff-top-03).
   The east edge repeats it: rows begin at x = 151.2 um, 4.0 um west of
   the VDD strap at 155.28 um, and read 6.05 mV (0.864%), the next worst
   spot of 1.0.
2. Current.
   The rails east of x = 112.5 um between y = 113.1 and 121.3 um carry
   0.197 mA in all, 41 uA the most on one rail (y = 114.75 um), from the
   branch currents of sign-off's VDD analysis of 1.0.
3. Strap.
   One VDD strap on M5 along each edge, over the rows' last sites:
   x = 116.544 um (west) and 151.44 um (east), on the M5 track grid,
   from y = 113.107 to 121.253 um, the span of the grid's own M5 VDD
   straps between the partitions' pin clearance and the history macros.
   Width 0.12 um, as the grid's M5: with 0.2 mA taken evenly over 9.4 um
   and fed from the M6 strap at y = 117.69 um, a 0.12 um strap
   (3.86 ohm/um) drops i r s^2 / 8 = 21 uA/um x 3.86 ohm/um x (5.4 um)^2 /
   8 = 0.3 mV at most; a wider one gains under 0.2 mV and takes more M5
   tracks beside the tap store's pins.
   One strap an edge: each rail then ends at most 0.26 um from a strap.
4. Vias: the grid's own stack to each VDD rail that the strap crosses
   (M2-M3, M3-M4, M4-M5, and the M3 fill that the kit's RECTONLY rule
   asks for), 16 an edge, and the grid's M5-M6 via where it crosses the
   M6 VDD strap, one an edge.
5. Result: VDD 0.855% and VSS 0.867% at TT against the top's 1.2%,
   worst at the partitions' supply pins (runs record eco-01).

Routing
-------

Partitions route signals on M1 to M5.
The top routes signals on M1 to M7.

Clock tree
----------

Every clocked pin of ``clk_dsp``, ``clk_half`` and ``clk_qtr`` hangs below one trunk.
Paths part only below the trunk's end, so the derates act on the tree below it alone.

Trunk
~~~~~

1. The ``clk_dsp`` pin stands at the die's southwest corner.
2. The trunk runs from the pin up the west margin to ``clk_dsp_trunk_west``
   (BUFx16f, SLVT) at the spine's west end, about 113 um.
   The pin's input buffer drives it.
3. Its wires are on M6 and M7 at twice the width and spacing (rule ``clock_trunk``),
   from the pin to the spine tree's first buffer.
4. The output net ``clk_dsp_spine`` roots the spine tree.

Below the trunk
~~~~~~~~~~~~~~~

===========================  ======================================  ===================================
branch                       sinks                                   balanced to
===========================  ======================================  ===================================
spine tree                   the top's ``clk_dsp`` registers, the     its own sinks, 50 ps nominal
                             sample input registers, the eight
                             partitions' ``clk_dsp`` pins
dividers                     ``u_clk.u_half_gate.u_cell`` and         the spine tree's registers, with
                             ``u_clk.u_qtr_gate.u_cell``, beside      BUFx2 delay cells behind each gate
                             ``clk_dsp_trunk_gates`` at the spine's   (16 ps steps at SS)
                             centre, fed from the spine tree's
                             first-level buffer nearest them
SRAM branch                  the 33 SRAM clock pins (``rclk`` and     30 ps ahead of the top's
                             ``wclk`` of 16 history SRAMs, ``clk``    ``clk_dsp`` registers at SS
                             of the tap store), from the
                             ``clk_half`` gate's output, ahead of
                             its delay cells
partition pins               sinks of the spine tree                  each partition's registers (pin
                                                                      plus its own insertion, about
                                                                      136 ps at SS) to the top's tree
===========================  ======================================  ===================================

1. The divided trees and the spine tree share the trunk and the spine tree's first
   buffer level, so a crossing between ``clk_dsp`` and a divided clock parts one level
   below ``clk_dsp_spine``.
   Fed two levels down, the ``clk_half`` registers came level with the ``clk_dsp``
   registers with no delay cell, and the SRAM branch lost its lead (runs record exp-01).
2. The partitions' clock pins stand one partition insertion ahead of the top's registers,
   at most 220 ps from the pin at the tree's estimate.
   A delay cell goes ahead of a pin while that partition's registers come over 8 ps
   (half a step) before the top's tree and the pin stays within 220 ps.
   Routed and extracted, pins have come up to 6 ps later than that estimate (top-pr-05).
3. ``hclk`` has its own tree from its pin.

SRAM lead
~~~~~~~~~

The SRAMs' Liberty asks 50 ps of setup and 50 ps of hold at every input, at every corner.
A register launches into an SRAM input at its clock arrival plus its clock-to-output delay
(about 30 ps at FF) plus the wire.
With the SRAM clocked L ahead of the registers, hold at an input is met without a hold cell when
L + 30 ps exceeds 50 ps, the 10 ps hold uncertainty and the derates on the unshared clock paths
(17.8 ps at FF in 1.1, runs record rec-01).
The lead is set at SS: 30 ps there was 22.4 ps at FF in 1.1, so at FF most SRAM inputs still
take one hold cell.
Setup at an SRAM input loses L of its window: the history write inputs are launched by
``clk_dsp`` registers, so the window is 1,250 ps, with over 350 ps spare at SS in 1.1.
Every picosecond of L adds to the skew between the registers and the SRAM clock pins.
In 1.1 the worst such pair read 90.1 ps derated (``u_in.smp_data[375]`` to ``u_hist_y7``),
over this release's 80 ps; the longer shared path of the dividers' feed takes part of the
derate off it, and the release's clock report gives the figure.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

1. The sample input registers (``u_in.edge_data``) were on a branch of their own,
   delayed by ten BUFx2 cells to come 16 ps ahead of the chip's mean.
   Their next stage (``u_in.smp_data``) is on the spine tree.
   The two paths parted at the trunk's end and had different cells, so their skew
   moved with the corner: 89.4 ps derated, the worst pair of ``clk_dsp``
   (top-pr-06, clock report).
   In release 1.2 the sample input registers are sinks of the spine tree,
   and hold at the sample ports is met by hold cells at those inputs.
2. The dividers' feed left ``clk_dsp_spine`` at the trunk's end; it now leaves the spine
   tree's first-level buffer nearest the gates.
3. Hold repair before routing repairs only ends that miss, and each only to its
   margin (runs record rec-01 has the cause).

Insertion budget
~~~~~~~~~~~~~~~~

=========================================  ==========
insertion share (SS with OCV)              limit
=========================================  ==========
top pin to partition clock pin             220 ps
partition clock pin to register            300 ps
derate and margin                          75 ps
total, ``clk_dsp``                         595 ps
total, divided clocks                      714 ps
=========================================  ==========

Skew is balanced nominally to 50 ps where two clock paths part at the spine
root and to 70 ps where they part inside a partition.
On the clock report of 1.1 the derates added 37 to 38 ps to a pair that parts at
``clk_dsp_trunk_west/Y`` (SS), so such a pair meets the release's 80 ps only at 42 ps
nominal or less, and the requirements' 100 ps at 62 ps.
Inside a partition they added 17.3 ps.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

1. The partition's ``clk_dsp`` pin feeds the builder's tree directly.
2. The divider gate ``u_clk.u_divider_gate.u_cell`` is a sink of that tree;
   its ``clk_half`` tree is balanced with the ``clk_dsp`` registers within 70 ps.
3. Every clock gate stands at the middle of the pins that it drives and is an ICGx4 (LVT),
   which the tree builder keeps; left to it, 58 of 102 became ICGx8DC (runs record exp-01).
4. Clock buffers are SLVT (BUFx4 to BUFx12f), insertion at most 300 ps at SS.

Ratio crossings
---------------

Every divided clock has the phase that ``div_clr`` fixes, so crossings
between clk_dsp, clk_half and clk_qtr are synchronous.
A multicycle path stands only behind a phase-qualified enable, with an
assertion in the RTL that checks the phase.
hclk crossings use synchronizers or data qualified by one.
The crossing table lists each crossing with its path count, its worst setup
and hold slack at SS and FF, and its launch-to-capture skew.

Speed grade g900
----------------

Release 1.4 is the speed grade g900 of release 1.3: the same function, ports, pins and
outlines at a core period of 1,110 ps (900 MHz; specification, Speed grades).
Release 1.8 is release 1.4 with the repairs of the top (specification, Repairs of the top): its
top is laid out again by the same plan, settings and flow, around release 1.4's partition
(runs records g900-04 and top-pr-14).
This section is the grade's plan: what fails or comes near at 1,110 ps, and the fix planned
for each, written from release 1.3's reports before the grade's layouts were judged, and
corrected after the review of its rows S1 to S9 (design review, Review of the speed grade's plan).

Paths at 1,110 ps
~~~~~~~~~~~~~~~~~

The grade's core period is 1,110 ps: the benches make ``clk_dsp`` from half the period at a
resolution of 1 ps, so 1,111 ps would run at 1,112 ps (design review S2).
Release 1.3's final layouts (clean build top-pr-09) were timed at 1,110 ps by the project's flat
timing and crossing scripts with their own extraction, as top-pr-09's reports were at 1,250 ps
(``TCEQ_DSP_PERIOD_PS=1110``; func and shift, SS and FF, 5% OCV; runs record g900-01).
Rows marked sign-off come from signoff-top-06 at 1,250 ps, with the period's change taken off.

==================================================  ================  ==================  ====================================================
path                                                at 1,250 ps       at 1,110 ps on the  fix planned
                                                    (top-pr-09)       same layout
==================================================  ================  ==================  ====================================================
clk_dsp, every path: scan_out[8] in mode func from  +83.4 ps          -0.6 ps             the grade's layout stitches and repairs at 1,110 ps;
u_sc2/sample_data[13], through eleven slew buffers                                        the top's repair times the port by the partition's
of the top                                                                                view, which read this path about 40 ps better than
                                                                                          flat timing in 1.3 (design review S1); flat timing
                                                                                          is the check
clk_dsp, register to register: the partition's FIR  +176.2 ps         +36.2 ps            synthesis at 1,110 ps; the power recovery after the
tap product (u_sc7/u_fir product_im[12] from                                              tree keeps 100 ps (was 150 ps)
g_tap[2])
the partitions' clk_half, every path:               +352.3 ps         +250.3 ps           none
restore_notice (clk_dsp) to the u_lms accumulators
crossing: history SRAMs into the partitions'        +1,397.4 ps       +1,117.4 ps         none
update registers on different dividers (clk_half
to clk_half_scN, 8,568 paths)
crossing: the top's clk_dsp into the partitions'    +315.2 ps         +231.2 ps           none
clk_half (clk_dsp to clk_half_scN, 6,560 paths)
crossing: tap writes from 400 to 800 MHz, one core  +322.3 ps         +238.3 ps           none
period (clk_half_scN to clk_dsp, 2,440 paths)
crossing: the top's clk_half to clk_dsp (295        +265.9 ps         +181.9 ps           none
paths)
crossing: clk_dsp to the top's clk_half and         +457.9 and        +317.9 and +521.6   none
clk_qtr (961 and 233 paths)                         +661.6 ps         ps
the partitions' clk_half pins at the top, timed by  +205.1 ps         +65.1 ps (the       none in the RTL; the top's repair times them by the
the partition's view at one core period:                              period's 140 ps     view (design review S3)
u_tapctl.tap_cmd_save[7] to u_sc7/tap_cmd_save                        off)
(sign-off, signoff-top-06)
sample inputs, 500 ps budget: rx_data[380] to       +375.4 ps         +235.4 ps (the      none; the budget stays 500 ps
u_in.edge_data[380] (sign-off)                                        period's 140 ps
                                                                      off)
decisions, 2.0 ns budget on clk_qtr: dec_data[130]  +2,637.0 ps       +2,077 ps (560 ps   none
(sign-off)                                                            off)
hclk, every path: ahb_size[1] to                    +745.2 ps         +745.2 ps           none; the hclk crossings' bound follows the core
u_ahb.ahb_rdata[12], a bus port path                                                      period
hold, every clock and mode, worst at FF             +3.4 ps           +3.4 ps             hold does not depend on the period; the repair as in
                                                                                          design review K2
shift mode, every path                              +4,765.2 ps       +4,765.2 ps setup   none: 100 MHz in both
                                                    setup
==================================================  ================  ==================  ====================================================

Clock budgets at 1,110 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give insertion and skew in picoseconds at 800 MHz (Targets).
For the grade the plan restates each insertion as its share of the period, which is the tighter
of the two; the skew limit has no share and stays 100 ps.

============================================  ============  ==================  ==============================
budget                                        at 1,250 ps   share               at 1,110 ps
============================================  ============  ==================  ==============================
insertion, clk_dsp, SS with OCV               595 ps        47.6% of 1,250 ps   528 ps
insertion, divided clocks, SS with OCV        714 ps        28.56% of 2,500 ps  634 ps
of it: top pin to partition clock pin         220 ps                            220 ps (the tree: 206 to 220
                                                                                ps at its estimate)
of it: partition clock pin to register        300 ps                            240 ps (about 140 ps in 1.3)
of it: derate and margin, clk_dsp             75 ps                             68 ps
skew in a domain and at crossing registers,   100 ps        none set            100 ps (9.0% of 1,110 ps)
derated
registers on port paths, from the mean        62.5 ps       5% of the period    55.5 ps
arrival (sign-off, ASAP7)
============================================  ============  ==================  ==============================

1. Release 1.3's insertion, 360.9 ps (clk_dsp), 360.5 ps and 322.6 ps (divided; top-pr-09, clock
   report), lies under the restated totals by 167 ps and more; the tree's structure stays 1.2's.
2. The top's tree keeps 220 ps from its pin to a partition's pin (``clock(partition_latency_max)``);
   the partition's share falls to 240 ps, where its tree measures about 140 ps.
3. The clock report on the grade's layouts holds the totals (``make reports-g900``:
   ``DSP_INSERTION_PS=528``, ``DIVIDED_INSERTION_PS=634``).
4. The release's own aims at the SRAM clock pins (80 ps derated, 50 ps nominal) stay open as
   in 1.2.

Recovery and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~

1. Power recovery after the tree kept 150 ps of setup at 1,250 ps (12% of the period); release
   1.2 signed off at +190.0 ps in the partition and +123.1 ps at the top, 40 ps over and 27 ps
   under what the tree's estimate kept.
   The grade keeps 100 ps (9% of 1,110 ps), so the top's routed slack stays over the 60 ps that
   a later ECO keeps.
2. Hold margins are in picoseconds and do not depend on the period: -15 ps after the tree,
   0 ps on global routes, 5 ps (partition) and 8 ps (top) on extracted wires.
3. Hold repair stays in the repair stages' sessions with SS and FF loaded.
   The plan had it at FF alone, in stages of its own after the tree's repair, global route and
   detailed route (``flow/sc/hold.tcl``, ``flow/top/hold.tcl``; design review K2); the trial
   added 14 hold buffers in the partition and 635 at the top, and the FF misses that the flow's
   repair sees were the same with both corners loaded (runs record g900-03).
4. Power: release 1.3's block is 154.27 mW at 1,250 ps.
   The SRAMs' 27.0 mW (sign-off's ``macro_mw``) and about 2.5 mW of leakage do not scale with the
   clock; the rest, 124.7 mW, scales to 140.4 mW at 1,110 ps: 169.9 mW in all.
   The grade's bound is 3.4435 pJ/bit x 50,450 Mb/s = 173.7 mW, so the margin is 3.8 mW (2.2%),
   and it comes from the SRAMs' fixed power (design review S4).
   Fewer hold buffers and the recovery take power off; a growth of 2.7% in the power that scales
   fails the goal.

Outlines and pins
~~~~~~~~~~~~~~~~~

1. The partition's core is fixed at release 1.3's 54.216 x 108.540 um (``sc_core_size``), so its
   die, 56.376 x 110.700 um, and the pins that the floorplan stage places from it are 1.3's.
2. The top's floorplan follows from the partition's outline and the macros, as in 1.3.
   Its signal pins are placed from release 1.3's pin and outline table (``plan(pins_table)``): the pins stage
   places them by the netlist, and with the grade's netlist it moved 689 of them (runs record
   g900-03).
3. The grade's sign-off configurations hold both to release 1.3's final DEF by their [frozen]
   tables.

Derivative l256
---------------

The derivative l256 is release 1.4's function and partition for a hub of up to 256 leaves
(specification, Derivative l256).
Release 1.6 holds the converged taps in eight ``fakeram7_256x32`` (8.36 x 42.0 um each) at one
address, in an outline sized by the 52% rule.
Release 1.5 held them in one ``fakeram7_256x256`` (33.25 x 84.0 um), whose height set the outline
(Release 1.5's plan, kept below as the record of why the memory changed).
This section is release 1.6's plan, written before its layouts were judged; rows M1 and on of the
design review are its review (design review, Review of release 1.6's plan).
Runs record l256-03 gives the plan's runs: the floorplan, macros, pins and power stages and the
first placement of the flow on the derivative's netlist.

Release 1.6: why the memory changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Release 1.5's plan fixed the 84.0 um macro before the spine: the 52% rule gives a spine of about
   65 um, and the macro stood upright in an 85.32 um spine (die 72,589 um2, 41.2% own utilization
   at the floorplan).
2. The requirements fix no tap-store macro for a derivative.
   The platform's ``fakeram7_256x32`` holds 256 words of 32 bits: eight at one address hold the
   256 leaves of 256 bits.
3. Eight 256x32 take 8 x 351.1 um2 = 2,809 um2 of outline and 8 x 344.0 um2 = 2,752 um2 of Liberty
   area; the 256x256 takes 2,793.0 um2 and 2,751.9 um2.
4. A 42.0 um macro stands in a 65 um spine with about 10.7 um of spine above and below it.

Release 1.6: outline
~~~~~~~~~~~~~~~~~~~~

The outline follows from the partitions, the spine and the 52% rule, as release 1.0's did (Sizes).
The floorplan stage sizes it (``flow/top/floorplan.tcl``): the channel stays the least (2.376 um)
and the spine grows on the 0.27 um row grid until the top's own area holds its cells and SRAMs at
52% (``grade/l256.top.tcl``: ``plan(channel_planned_max)``, ``plan(spine_max)``).

=====================================  ============================================  ==================
item                                   derivation                                    value
=====================================  ============================================  ==================
partition outline                      release 1.4's, unchanged                      56.376 x 110.700 um
top's own cells, synthesized           16,273 instances with scan flops (l256-03;    2,794.2 um2
                                       release 1.5: 16,241 and 2,794.4 um2)
history macros                         16 x 8.36 x 28.0 um                           3,745.3 um2
tap store macros                       8 x 8.36 x 42.0 um                            2,809.0 um2
top's own area at 52%                  (2,794.2 + 3,745.3 + 2,809.0) / 0.52          17,978 um2
die width                              4 x 56.376 um, 3 channels of 2.376 um,        235.008 um
                                       1.296 and 1.080 um margins, 0.432 um grid
spine height                           least on the 0.27 um grid with an own area    65.61 um
                                       of 17,978 um2 or more
die height                             2 x (110.700 + 1.080) um + 65.61 um           289.170 um
die area                               235.008 x 289.170 um                          67,957 um2
top's own area                         67,957 - 8 x 6,240.8 um2                      18,031 um2
utilization at the floorplan           (2,794.2 + 6,554.2) / 18,031 (l256-03)        51.8%
aspect ratio                           289.170 / 235.008                             1.23
=====================================  ============================================  ==================

1. The die is 67,957 um2 against the locked 68,500 um2: 543 um2 (0.8%) of margin; the spine grows
   one row (0.27 um x 235.008 um = 63.5 um2) at a time, so eight rows more fit.
2. The top's own utilization at the floorplan, 51.8%, lies in the area report's band of 51 to 53%.
   The final figure grows with the repairs, the tree and hold buffers (release 1.4: 51.8% to
   55.6%); the band of the area report is 51 to 58%.
3. The channel is the flow's least, 2.376 um, as in release 1.5 (release 1.4: 3.672 um): the spine
   holds the macros and the top's cells, and the channels carry supply straps and the south edge's
   wires.
4. Release 1.5's listed misses of the area report and the floorplan check leave
   ``l256/misses.txt`` once met.

Release 1.6: macros
~~~~~~~~~~~~~~~~~~~

The macros stage places from the data flow (``flow/top/macros.tcl``, ``place_spine_macros_gaps``).

1. Partitions: as in release 1.4, north row ``u_sc0`` to ``u_sc3``, south row ``u_sc4`` to
   ``u_sc7`` mirrored about x, pins on their spine edges.
2. History pairs: each partition's pair at its ``hist_data`` pins, in two tiers as in release 1.5:
   the north row's along the spine's north edge, the south row's along its south edge, 2.16 um
   inside the rows' clearance of the pin edges.
   A south partition's pair stands below its north twin's, in one column.
3. Tap store: four pairs of slices, ``g_slice[0]`` with ``g_slice[1]`` and on; each pair's two
   macros face one corridor (x macro MY, pins east; y macro R0, pins west), as the history pairs do.
   The pairs stand at the spine's middle height, between the history columns.
4. Gaps (``plan(store_gaps) = {0 1 2 1 0}``, west to east): none west of ``u_sc0``'s column, where
   the sample registers take ``rx_data`` from the west pins; two in the middle gap, nearest the tap
   ports' mean (118.76 um); one in each gap beside it; none east of ``u_sc3``'s column.
5. Columns and store pairs form one row; each stands as near its wish as the others allow
   (``cluster_row``), and a gap under 14 um widens the corridor west of it (``close_slivers``).

=====================  ===================  ==================  ==============================================
macros                 x of the west edge   corridor            distance
=====================  ===================  ==================  ==============================================
u_sc0 / u_sc4 pairs    32.18 um             12.01 um            4.01 um from their pins
store g_slice[0], [1]  61.99 um             8.85 um             centre 74.78 um, 44.0 um west of the tap ports
u_sc1 / u_sc5 pairs    88.67 um             3.89 um             2.32 um west of their pins
store g_slice[2], [3]  110.38 um            3.02 um             centre 120.25 um, 1.5 um east of them
store g_slice[4], [5]  131.17 um            3.02 um             centre 141.04 um, 22.3 um east of them
u_sc2 / u_sc6 pairs    152.01 um            9.72 um             5.18 um from their pins
store g_slice[6], [7]  179.50 um            11.14 um            centre 193.43 um, 74.7 um east of them
u_sc3 / u_sc7 pairs    208.44 um            8.72 um             2.36 um from their pins
=====================  ===================  ==================  ==============================================

1. History pairs stand at y 115.06 um (south tier) and 146.11 um (north tier); store pairs at
   123.55 um, 42.0 um tall, with 10.69 um of spine above and 10.76 um below (10.15 and 10.22 um
   outside their halos).
2. A distance from the pins counts the pair's centre, widened corridor included, against the mean
   x of its partition's ``hist_data`` pins; release 1.5 had its pairs within 2.4 um, since its store
   stood apart.
3. The store's read data goes to the tap set register of ``u_tapctl`` and from there on one 56-bit
   bus to all eight partitions' ``tap_in_data``; the partitions' ``tap_out_data`` come back to the
   same register.
   The farthest slices, ``g_slice[6]`` and ``g_slice[7]``, stand 74.7 um east of the tap ports'
   mean; the slices' paths have one clk_half period (2,220 ps).
4. Slice 7 holds bits 224 to 255, which the 224-bit tap set leaves at zero: its write data are
   tied, its read data unread, and it stays (``(* keep *)``), as the 256x256 held those bits.

Release 1.6: pins
~~~~~~~~~~~~~~~~~

1. Release 1.4's ports, name for name, on the same edges and in the same order along each edge
   (its pins are release 1.3's), moved by ``l256/pins_move.py`` after the macros stage.
2. West and east pins move with the spine's centre: up by 8.832 um against release 1.4 (the centre
   from 135.810 to 144.585 um, on the 0.192 um grid of both pin layers' tracks), 9.792 um down
   against release 1.5.
3. East pins move with the east edge, 3.888 um west of release 1.4's, as in release 1.5 (the die
   is 235.008 um wide in both).
4. South pins scale with the die's width (0.983725), as in release 1.5.
5. The sign-off configuration holds the ports and their order to release 1.3's table by its
   [frozen] table (keep ``ports`` and ``pin_order``).

Release 1.6: supply grid
~~~~~~~~~~~~~~~~~~~~~~~~

1. Layers, widths and pitches stay release 1.4's (Top grid sizes), generated over the new outline.
2. The store's macros take the tap store's macro grid (``tap_sram``: M5 straps of 0.216 um at
   1.08 um across their M4 supply stripes), eight instances of one master.
3. The bump array covers the die with 28 VDD and 28 VSS pads (release 1.5: 32 and 31; release 1.4:
   28 and 28).
4. The power stage's estimate with the planning powers reads 0.59% on VDD and 0.78% on VSS
   (l256-03; release 1.5: 0.50% and 0.46%, which sign-off read at 0.916% and 0.949%).
   Its worst pin is ``u_hist_y3``'s VSS, at the east end of the north tier (229.7, 160.0 um),
   5.46 mV; the next is 3.86 mV.
5. Risk: sign-off read release 1.5's drop 1.8 to 2.1 times its estimate, so VSS may read over the
   locked 1.2%.
   Failing case: sign-off's ir on VSS over 1.2%.
   Fix: a strap or a via array at the worst pin's column, found from sign-off's
   ``ir/VSS.voltage.csv``; the grid's sizes stay.

Release 1.6: power
~~~~~~~~~~~~~~~~~~

1. Sign-off's ``macro_mw`` of the 256x32 is derived from the requirements' figures and its Liberty.
   The requirements' 3.0 mW for the 64x256 (256 bits a word) and 1.5 mW for a two-port 64x64 (64
   bits a port) both come to 11.72 uW per accessed bit and port.
   A 256x32 accesses 32 bits: 32 x 11.72 uW = 0.375 mW.
   That figure carries the leakage share of 2,048 of the 64x256's bit cells (32/256 of its
   128.9 uW, 16.1 uW); the 256x32 holds 8,192, four times as many, so its array leaks 3 x 16.1 uW =
   48.3 uW more.
   Each 256x32 is therefore taken at 0.423 mW, rounded up to 0.425 mW; eight at 3.40 mW, release
   1.5's 3.4 mW for the 256x256 (3.0 mW plus the leakage of its three times more bit cells).
2. Sign-off adds each macro's Liberty power to ``macro_mw``: leakage of 128.9 uW a macro (eight:
   1.031 mW; the 256x256: 0.129 mW) and 1.345 pJ on each clock edge, rising and falling, accessed
   or not: 2.69 pJ a cycle.
3. Release 1.5's 256x256 took every clk_half cycle: 2.69 pJ x 450.45 MHz = 1.21 mW (sign-off's
   ``power/instances.tsv`` of signoff-top-08: 1.2115 mW internal, 0.129 mW leakage, beside its
   3.4 mW of ``macro_mw``: 4.74 mW in all).
   Eight ungated 256x32 would take 8 x 1.21 = 9.69 mW, 8.5 mW more, over the energy goal's margin
   of 2.84 mW (release 1.5: 170.88 mW against the goal's 173.72 mW at 50,450 Mb/s).
4. The store's clock is therefore gated behind the wrapper (``tceq_tap_ram``, ``u_gate``): its
   edges come only in cycles with an access, one per save and one per restore (specification,
   Derivative l256, Tap store of release 1.6).
5. Estimate: release 1.5's 170.88 mW, plus 0.90 mW of macro leakage, less 1.21 mW of the store's
   clock pin, plus the gate's own power and the store's edges in the workload's saves and
   restores: about 170.6 mW, 3.381 pJ a decoded bit against the goal of 3.4435 pJ, a margin of
   about 1.8%.
6. Sign-off reads the gated net's activity from the workload on the final netlist (its power check
   wants the activity of 95% of the pins, clock pins included, so gating counts).
   Failing case: the workload leaves the gated net unannotated and sign-off clocks the store at
   every edge (about 9.7 mW more).
   Fix: none planned; sign-off's ``power/unannotated.txt`` and each slice's internal power in
   ``power/instances.tsv`` show it.
7. The power stage's drop estimate takes the SRAMs' clock pins at clk_half's rate of the grade,
   450.45 MHz (``plan(sram_clock_mhz)``; the base's 400 MHz until release 1.5).

Release 1.6: clock tree and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The store's gate ``u_tapstore.u_gate.u_cell`` (an ICG) is clocked by clk_half and clocks the
   eight macros.
2. The tree gives it a branch of its own from clk_half's gate output, as the history SRAMs' branch
   (``flow/top/clock_tree.tcl``): a root buffer drives the gate's CLK, the gate's output gets its own
   tree to the eight clock pins, and delay cells ahead of the root bring those pins the SRAM lead
   ahead of the top's registers.
3. The SRAM lead is 42 ps for both branches, release 1.5's 36 ps being 4.4 ps short of one 16 ps
   delay step here: the macros' inputs need 50 ps of hold at every corner ('closing' notes).
   At 36 ps the history pins came 31.6 ps ahead with two delay cells and 1,699 hold buffers; at
   42 ps 47.5 ps ahead with one, and 1,132 (l256-03).
4. The gate's enable (``enable``, the store's access enable) is a clk_half path of one period into
   the gate's latch, timed as a clock-gating check.
5. Aims: at most 1,500 hold buffers at the top (release 1.5: 1,278); derated skew at the SRAM
   clock pins against release 1.5's 88.2 ps and the requirements' 100 ps.

Release 1.6: timing
~~~~~~~~~~~~~~~~~~~

1. Clocks, budgets and uncertainties are the grade's (Speed grade g900); the limits add nothing.
2. The spine is 19.71 um shorter than release 1.5's, so a north partition's scan output runs that
   much less to the south edge; release 1.5's scan-port setup (+61.2 ps, top-pr-11) and release
   1.4's (+153.1 ps) are the references.
3. Placement (l256-03) reads +220.6 ps in clk_dsp, +198.3 ps in clk_half and +11.5 ps of hold,
   with 20,122 cells (3,176.5 um2, 54.0% with macros).

Release 1.5's plan
~~~~~~~~~~~~~~~~~~

Release 1.5 held the taps in one ``fakeram7_256x256``; its plan follows as written, with runs
records l256-01 and l256-02 and the review rows L1 to L11.

Release 1.5's plan: outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the partitions, the spine and the 52% rule, as release 1.0's did (Sizes),
but the tap store's height sets it.

=====================================  ============================================  ==================
item                                   derivation                                    value
=====================================  ============================================  ==================
partition outline                      release 1.4's, unchanged                      56.376 x 110.700 um
top's own cells, planned               13,500 instances x 0.13 um2 (13,000 plus      1,755 um2
                                       the leaf valid bits of 192 more leaves)
top's own cells, synthesized           16,241 instances, 2,034 over release 1.4's    2,794.4 um2 with
                                       14,207 (l256-02)                              scan flops
history macros                         16 x 8.36 x 28.0 um                           3,745.3 um2
tap store macro                        33.25 x 84.0 um                               2,793.0 um2
top's own area at 52%                  (2,794.4 + 3,745.3 + 2,793.0) / 0.52          17,947 um2
spine height at 52%                    17,947 um2 over a 235 um die, less the rows   about 64 um
spine height, set by the tap store     84.0 um macro plus its 0.54 um halos,         85.32 um
                                       on the 0.27 um row grid
die width                              4 x 56.376 um, 3 channels of 2.376 um,        235.008 um
                                       1.296 and 1.080 um margins, 0.432 um grid
die height                             2 x (110.700 + 1.080) um + 85.32 um           308.880 um
die area                               235.008 x 308.880 um                          72,589 um2
top's own area                         72,589 - 8 x 6,240.8 um2                      22,663 um2
utilization at the floorplan           (2,794.4 + 6,538.3) / 22,663 (l256-02)        41.2%
aspect ratio                           308.880 / 235.008                             1.31
=====================================  ============================================  ==================

1. An outline sized by the 52% rule (a die of about 67,600 to 68,000 um2 with a spine about 62
   to 64 um tall) does not hold the tap store: the 84.0 um macro stands upright in the spine, so
   the spine is at least 85.08 um tall.
2. The macro cannot lie on its side.
   ASAP7 is a FinFET process with one gate direction, so a memory macro turns only by R0, R180,
   MX and MY.
   The router also finds no access to its M4 pins at R90 or R270: the macro's M4 obstruction covers
   the whole macro, and a route test gave 522 shorts, one at each signal pin (l256-01).
3. Every other place for it widens the die past the channels' 12 um or leaves the spine without
   room for the pins of the partitions and the macro.
   At one end of the spine it needs a column of about 37 um beside the partitions, which leaves a
   spine of 29 um for the 16 history macros (28.0 um tall) and 2,336 partition pins; between two
   columns of partitions it makes a 37 um channel.
4. The smallest die that holds the macro upright in a central spine is 225.504 x 308.880 um =
   69,654 um2, with no channel and no margin; with the flow's least channel and margins it is
   72,589 um2.
5. The outline is therefore set by the tap store's height and the partitions' width, not by the
   52% rule: the top's own area is 22,663 um2 and its utilization 41.2% at the floorplan, under
   the requirements' 52%.
   The project's area report and floorplan check judge the 52% figure and list the derivative's as
   a miss with this reason (``make signoff-scripts-l256``).
6. The locked goal ``die_area_um2`` of at most 68,500 um2 rests on an outline sized by the 52%
   rule; the derivative's die is 72,589 um2, 6.0% over it.
   The goal is on sign-off's pending list with this reason (``signoff/pending``).
7. The channel is the flow's least, 2.376 um (release 1.4: 3.672 um), since the spine holds the
   macros and all the top's cells; channels carry power and the south edge's wires only.
8. The synthesized top has 2,034 more cells than release 1.4 (598 flops, 641 AO32x1 and 589 INVx1
   among them): the leaf valid bits of 192 more leaves in three copies, their read multiplexer
   and the flops' inverted outputs (l256-01).
   The planned 13,500 instances missed them; the locked ceiling of 27,000 cells holds.

Release 1.5's plan: macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The partitions stand as in release 1.4: north row ``u_sc0`` to ``u_sc3``, south row
   ``u_sc4`` to ``u_sc7``, the south row mirrored about x.
2. The tap store fills the spine's height, so the history pairs stand in two tiers: each north
   partition's pair along the spine's north edge and each south partition's along its south edge,
   2.16 um inside the rows' clearance of the pin edges (``plan(pair_tiers)``,
   ``plan(pair_inset)``).
   Each pair is then within 2.4 um of its partition's ``hist_data`` pins (l256-01), where release
   1.4's single row left pairs up to 26 um from theirs.
3. The tap store stands upright at R0, pins west, between the pairs of the centre columns, as near
   the mean of the eight partitions' tap ports as the pairs allow: its centre is 12.4 um east of
   them (l256-01).
   Its read data goes to the tap set register of ``u_tapctl`` and from there on one 56-bit bus to
   all eight partitions' ``tap_in_data``; the partitions' ``tap_out_data`` come back on eight
   buses to the same register.
   The register slave's logic (``u_ahb``, ``u_regs``) places from its ports on the south edge
   and these registers.

Release 1.5's plan: pins
~~~~~~~~~~~~~~~~~~~~~~~~

1. Release 1.4's ports, name for name, on the same edges and in the same order along each edge
   (its pins are release 1.3's), moved by ``l256/pins_move.py`` after the macros stage.
2. West and east pins move with the spine: up by 18.624 um, the change of the spine's centre
   (from 135.810 to 154.440 um) on the 0.192 um grid that both pin layers' tracks share.
3. East pins move with the east edge, 3.888 um west.
4. South pins scale with the die's width (235.008 / 238.896 = 0.98373), snapped to their M7 track,
   each at least two tracks east of the one before; they move up to 3.9 um west.
5. The derivative's sign-off configuration holds the ports and their order along each edge to
   release 1.3's table by its [frozen] table (keep ``ports`` and ``pin_order``).

Release 1.5's plan: supply grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The grid's layers, widths and pitches stay release 1.4's (Top grid sizes); it is generated
   over the new outline by query.
2. The bump array covers the larger die with 32 VDD and 31 VSS pads (release 1.4: 28 and 28).
3. The tap store's 109 VDD and 110 VSS M4 stripes (61 and 61 on the 64x256) each take the SRAM
   straps' vias.
4. The power stage's estimate with the planning powers reads 0.50% on VDD and 0.46% on VSS
   (l256-01), against 0.70% and 0.53% for release 1.4's layout, which sign-off read at 1.132% and
   0.960% (top-pr-10): the derivative keeps more margin to the 1.2% share at a lower power density.

Release 1.5's plan: power
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Sign-off's ``macro_mw`` for the 256x256 is derived from its Liberty and its array.
   The Liberty gives it the 64x256's access energies (1.345 pJ a clock edge, 0.013 pJ a signal
   edge) and the same leakage, 128.9 uW.
   Its array holds four times the bit cells; with the whole leakage taken as the array's, the
   leakage grows by 3 x 128.9 uW = 0.39 mW.
   The 256x256 is therefore taken at 3.0 + 0.39 mW, rounded up to 3.4 mW, against the
   requirements' 3.0 mW for the 64x256 (``signoff/tceq_top_l256.toml``, ``plan(store_mw)``).
2. The block's power at the grade was 170.26 mW (release 1.4, signoff-top-07).
   The derivative adds the 0.4 mW above, 598 flops on clk_half, clk_dsp and hclk, their clock
   tree, and longer wires in a taller spine: about 172 mW, 3.41 pJ a decoded bit against the goal
   of 3.4435 pJ, a margin of about 1%.
3. The margin of finding N3 is therefore thinner than release 1.4's 2.0%; the sign-off figure is
   stated with the release.

Release 1.5's plan: timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Clocks, budgets and uncertainties are the grade's (Speed grade g900); the limits add nothing.
2. The tap store is read and written on clk_half (2,220 ps).
   Its read data to the tap set register and the register's bus to the eight partitions' tap
   ports, up to 150 um away, each have one clk_half period.
3. The partitions' tap writes (``tap_out_data``) are launched on their own clk_half and captured
   in ``u_tapctl`` on the top's clk_half (clk_half_scN to clk_half: 2,776 paths at +1,350.8 ps at
   SS, skew down to -92.4 ps on release 1.4's layout, top-pr-10); the crossing table tracks that
   skew against its 100 ps limit.
4. The leaf valid bits' snapshot crosses from clk_half to clk_dsp at a clk_half edge
   (``half_last``), and to hclk through the status refresh's synchronized handshake, as the
   64 bits of release 1.4 did; the crossing table lists them.
5. The spine is 37.26 um taller, so a north partition's scan output runs that much further to the
   south edge: after detailed route ``scan_out[24]`` from ``u_sc6/scan_out[0]`` read +60.6 ps in the
   flow's view, where release 1.4 read +123.1 ps (l256-02).
   The 40% budget on the scan ports stays 444.0 ps; flat timing and sign-off judge the path.
6. The top's tree reaches the partitions' clock pins at 217 to 231 ps at its estimate (l256-02),
   over release 1.4's share of 220 ps by up to 11 ps; the share is 231 ps for the derivative.
   The clk_dsp insertion budget of 528 ps holds: the partition's own tree takes about 140 ps of
   its 240 ps share (Clock budgets at 1,110 ps).

Release 1.5's plan: hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The aim is at most 1,500 hold buffers at the top (release 1.4: 1,376).
2. At release 1.4's SRAM lead of 30 ps the derivative's SRAM branch came 27.1 ps ahead of the
   registers (1.4: 36.7 ps), and the routed repair left 1,860 hold buffers: 281 at SRAM inputs
   (1.4: 56), and more at ``u_gear`` and the register slave (l256-02).
3. The derivative's lead is 36 ps (``grade/l256.top.tcl``): its branch comes 42.9 ps ahead, the top
   has 1,278 hold buffers, and the derated skew in clk_half at an SRAM pin is 88.2 ps against the
   requirements' 100 ps (l256-02; release 1.4: 92.5 ps).
