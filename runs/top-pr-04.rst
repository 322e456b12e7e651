top-pr-04: tceq_top supply grid at the drop's causes, hold buffers at theirs
============================================================================

Inputs
------

1. RTL at commit 8a6e61c (the AHB slave's start-up wait, R1 of the design review), synthesized by
   ``make final-top``; partition layout and views from ``make final-sc views-sc`` of the same tree
   (``build/tceq_sc/final/final.def``, whose sign-off run reads SIGNOFF PASS with 27 checks).
2. Flow: ``flow/top/pdn.tcl`` at commit a488a81, ``flow/top/settings.tcl`` and
   ``flow/top/scan_stitch.tcl`` at commit 85674bd.
3. Commands: ``make final-top`` (8 threads; 22 min 26 s from the floorplan to the final stage), then
   ``signoff run signoff/tceq_top.toml --only slack,electrical,clocks,placement,grid,power,ir``
   (``build/flow/top_eval``).
4. The drop estimates below are the power stage's own (the router's grid analysis at TT, fed at
   the same pad points as sign-off), with the planning powers that the stage now sets.

Misses before
-------------

1. Static drop 1.67% on VDD and 1.54% on VSS at ``u_hist_y7`` against the top's 1.2% share
   (``signoff-top-02.txt``).
2. 5,468 hold buffers at global route, a fifth of the top's own instances (first run of this
   record, before the changes below).

Diagnosis: drop
---------------

1. The power stage's estimate read 1.04% where sign-off read 1.67%. Its planning powers gave each
   SRAM only the requirements' array power (1.5 or 3.0 mW). Sign-off adds the Liberty clock-pin
   energy: 1.345 pJ an edge, 2.69 pJ a cycle at 400 MHz, 1.08 mW a clock pin (two on a history
   macro, one on the tap store). With those powers the old grid read 1.60% and 1.44%, next to
   sign-off's 1.67% and 1.54%.
2. Layer by layer, each layer's sheet resistance set to 0.001 ohm/sq in turn (grid of row A
   below): M8 and M9 ideal 1.00%, M7 1.01%, M6 1.02%, M5 1.00%, vias 1.07%, M4 0.10%. The tap
   store's drop lay in its own M4 supply stripes.
3. The grid generator ends each SRAM M5 strap at its outermost via. On the tap store it left the first and the
   last of the 61 M4 supply stripes joined by 3 vias at the west end only, 30 um from their far
   end (152 ohm of M4). Those two stripes alone read 1.0% of drop. The history macros' stripes
   were all reached.
4. With the tap store mended, the history macros came first: an 8.36 um macro under M7 straps at
   a 10.8 um pitch gets none over some of them, and the current runs along M6 to the next.

Grid study (power stage, VDD, partition at 10.08 mW)
----------------------------------------------------

====  ===========================================================  ==========  ========  ========
run   grid                                                         tap store   history   worst
====  ===========================================================  ==========  ========  ========
old   M7 0.544/10.8, M8 M9 1.6/10.8, history M5 0.216/2.16         1.45%       1.60%     1.60%
1     M8 M9 2.0/6.48                                               1.25%       1.14%     1.25%
A     1 and M6 0.576/5.4, M7 0.544/5.4, M8 M9 2.0/4.32             1.10%       0.58%     1.10%
K0    1 and a via on every SRAM supply stripe                      0.31%       1.14%     1.14%
K1    K0 and history M5 0.216/1.08                                 0.31%       1.00%     1.00%
K6    K0 and M7 0.544/5.4                                          0.26%       0.83%     0.83%
K7    K0 and M7 0.544/4.32 over the history macros only            0.28%       0.82%     0.82%
K2    K1 and M7 0.544/5.4 (taken)                                  0.26%       0.68%     0.68%
K3    K2 and M6 0.576/5.4                                          0.25%       0.62%     0.62%
====  ===========================================================  ==========  ========  ========

Widths and pitches in um. Row A's M8 and M9 spacing (0.16 um) is below the deck's 1.0 um for long
wires (M8.S.8, M9.S.8; the generator warns of it): it served only to locate the drop. K3's wider M6 takes 5% more of
a routing layer for 0.06 points and was not taken.

What did not work
-----------------

1. The generator's option to extend straps to the grid's boundary, on the SRAM grids: the straps
   still ended at 1.152 and
   45.792 um of the tap store's 46.8.
2. A halo of 0.5 um on the SRAM grids, and the option to lay a macro grid over the macro's
   boundary: same ends, same drop (1.185%). A halo of 0.6 um overlaps rows, which the generator
   refuses.
3. The grid's own layers: every strap change above M4 moved the tap store's figure by 0.1 point
   at most until the end stripes were joined.

Changes: drop
-------------

1. ``flow/top/pdn.tcl``: M7 0.544 um at 5.4 um; M8 and M9 2.0 um at 6.48 um (the deck's widest,
   M8.W.5 and M9.W.5, with 1.24 um between the rails); history macros' M5 0.216 um at 1.08 um;
   after the grid is built, each SRAM M5 strap that crosses a supply stripe but stops short of it is
   extended onto it and joined by the grid's own M4-M5 via (82 on the tap store, 0 on the history
   macros).
2. The estimate uses sign-off's layer resistances (the platform's RC file at each layer's minimum
   width; M8 and M9 take M7's 0.401 ohm/sq) and the SRAMs' clock energy.
3. ``make supply-top`` writes ``signoff/tceq_top.supply.toml`` from the power stage (360 VDD and
   340 VSS feed points, were 200 each); ``make supply-check`` fails on a stale copy, seen once on
   the old file.

Diagnosis: hold buffers
-----------------------

``flow/top/hold_census.tcl`` classes each hold buffer by the pins that its chain feeds. Before the
changes, at global route:

=========================  =====  ===================================================================
class                      count  cause (FF, before repair, from the paths of ``8_clock_tree``)
=========================  =====  ===================================================================
register data              2,255  sample inputs and the next stage; divided-clock captures
scan input (SI)            1,516  326 of 415 failing scan inputs took data across the divider branches
SRAM input                 1,217  930 SRAM pins missed hold by 11 ps on average (24 at worst)
other                        480  inverters and gates ahead of those pins
=========================  =====  ===================================================================

Changes: hold buffers
---------------------

1. ``flow/top/scan_stitch.tcl``: within each half strip a chain runs through the clk_dsp flops,
   then the hclk, clk_half and clk_qtr ones, so that it crosses a divider branch once a half strip.
2. ``flow/top/settings.tcl``: the SRAM clock branch leads the registers by 45 ps at SS (was 30);
   setup into the SRAMs had 291 ps at SS.

Figures after
-------------

=====================================  ===============  ================  =====================
figure                                 before           after             source
=====================================  ===============  ================  =====================
static drop VDD, TT                    1.67%            0.91% (6.37 mV)   sign-off ir
static drop VSS, TT                    1.54%            0.87% (6.07 mV)   sign-off ir
hold buffers, global route             5,468            3,726             hold census
hold buffers, final                    about 4,900      3,747             hold census
  register data                        2,255            2,117
  SRAM input                           1,217            965
  scan input (SI), and mixed           1,669            465
top's own instances, detailed route    25,309           23,148            stage report
setup, SS                              +258.3 ps        +244.9 ps         sign-off slack
hold, FF                               +5.2 ps          +6.4 ps           sign-off slack
power, TT                              155.82 mW        155.53 mW         sign-off power
clocks                                 22 of 22         22 of 22          sign-off clocks
=====================================  ===============  ================  =====================

The routed layout without its supply grid is ``top-pr-04-routed.png`` (``flow/top/picture.tcl``
with ``TOP_PICTURE_NO_GRID``). The VDD drop map (``top-pr-04-drop-vdd.png``, ``flow/top/drop_map.py`` on sign-off's
``ir/VDD.voltage.csv``) puts the worst pin at the south-west corner of the tap store's gap
(116.6, 114.2 um); the partitions and macros appear as one point each.

Open
----

1. At FF after the tree, the SRAM branch leads the registers by 24.5 ps, not 45: the lead comes
   from a shorter tree and shrinks with the cells' delay. 622 SRAM inputs still miss hold before
   repair (4 to 9 ps on average). Fix: balance that branch at FF, within the 50 ps nominal skew.
2. The sample registers' branch leads by 14 ps (SS) to 20 ps (FF), and the edge registers' next
   stage (``u_in.smp_data``) misses hold by 11.6 ps on average at 229 pins; the sample ports
   still miss by 8.7 ps at 372 pins against the reference register that the port budget names.
   The lead trades one stage's hold for the other's. Fix: a lead sized at FF, or the sample
   registers on the main tree with the port's min budget met by the input buffer.
3. The divided branches end 8 to 11 ps after the clk_dsp registers at both corners (the 20 ps
   step of the delay cells); ``u_gear.dec_data`` misses hold at 176 pins before repair. Fix: a
   delay cell of half the step.
