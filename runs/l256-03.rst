l256-03: release 1.6's plan runs, the store's clock branch and the SRAM lead
============================================================================

The derivative's top with the tap store in eight ``fakeram7_256x32`` (``l256/store.patch``), built
with ``make GRADE=l256 L256=build/l256dev final-top`` around release 1.4's partition, at 8 threads,
from commit 148278f's RTL (the synthesized netlist was the same in all three layouts below).
A whole sign-off run of these layouts was not made; the last layout had a partial run.

Outline and macros (every layout)
---------------------------------

The floorplan and macros stages' logs:

1. ``floorplan: die 235.008 x 289.170 um, spine 65.61 um, channel 2.38 um, cells 2794.2 um2,
   macros 6554.2 um2, own area 18030.7 um2, utilization 51.8%``; the macro row needs 170.05 um.
2. Store pairs at x 61.99, 110.38, 131.17 and 179.50 um, y 123.55 um (corridors 8.85, 3.02, 3.02
   and 11.14 um); history columns at 32.18, 88.67, 152.01 and 208.44 um, 4.01, -2.32, 5.18 and
   2.36 um from their pins; tap ports' mean 118.76 um.
3. Pins: 387 west, 233 east, 164 south moved from release 1.3's table; west and east 8.832 um up.
4. The power stage's drop estimate: VDD 0.59%, VSS 0.78% (worst: ``u_hist_y3``'s VSS, 5.46 mV),
   28 VDD and 28 VSS pads, 340 feed points on M9 for each rail.
5. Synthesis: 16,273 cells (2,794.2 um2 with scan flops).

The store's clock branch and the SRAM lead
------------------------------------------

=========================================  =================  =================  =================
figure (8_clock_tree, SS, estimate)        a: gate placed by  b: gate beside     c: as b, SRAM
                                           the placer, 36 ps  clk_half's gate,   lead 42 ps
                                                              36 ps
=========================================  =================  =================  =================
top's clk_dsp registers (reference)        369.0 ps           369.0 ps           369.0 ps
clk_half registers, after the balance      365.8 ps           365.8 ps           365.8 ps
clk_half registers, after the branches     409.1 ps           372.7 ps           372.4 ps
history SRAM pins (delay cells)            337.2 ps (2)       337.4 ps (2)       321.5 ps (1)
store pins (delay cells)                   361.8 ps (0)       326.9 ps (1)       326.9 ps (1)
lead of history pins, store pins           31.8, 7.2 ps       31.6, 42.1 ps      47.5, 42.1 ps
hold buffers in the final top              1,759              1,699              1,132
clk_dsp setup at 11_detailed_route (SS)    +96.6 ps           +78.6 ps           +68.7 ps
router violations after detailed route     0                  0                  0
=========================================  =================  =================  =================

1. In a, the placer put the store's gate at (77.49, 163.08) um, 63 um from clk_half's gate; its
   branch root on clk_half's gate output added that wire to the net ahead of the divided trees, and
   the clk_half registers came 43.3 ps later than the balance had left them.
   The store's pins came 7.2 ps ahead, with no delay cell to take off.
   Layout b stands the gate and its root beside clk_half's gate (``flow/top/clock_tree.tcl``).
2. In b, hold chains ending at history SRAM inputs (the chains traced forward to the first SRAM,
   register or partition pin) numbered 987, against 528 in release 1.5's final top (top-pr-11),
   whose history pins came 42.9 ps ahead.
   The 16 ps delay steps put the history branch 4.4 ps short of 36 ps with two cells.
   Layout c sets the lead to 42 ps (``grade/l256.top.tcl``): one cell on each SRAM branch.
3. By ``flow/diag/hold_census.tcl``, layout b's 1,699 hold buffers: 456 register data, 250 SRAM
   inputs, 164 scan inputs, 829 other (342 at INVx1 and 236 at AO32x1 inputs, which the chains
   pass on their way to the SRAMs).

Global route and detailed route of c
------------------------------------

1. Global route: 608 gcell edges over the adjusted capacity by 665 tracks, all with free tracks
   (release 1.4: 391 and 461; release 1.5: 124 and 125), horizontal, at the history columns' pin
   strips and the west end; detailed route ended with 0 violations.
2. Stages (flow's view): 7_place_repair +220.6 ps, 9_clock_repair +167.8 ps (hold -18.5 ps, repaired
   later), 10_global_route +81.5 ps (hold +0.4 ps), 11_detailed_route +68.7 ps (hold +8.1 ps); 24,108
   cells, 3,451.9 um2, 55.5% own utilization with macros.
3. Final DEF sha256 48a6e8551023.

Partial sign-off of c
---------------------

``signoff run signoff/tceq_top_l256.toml -j 6 --only parasitics,power,ir,corners,slack,clocks,electrical``
(``--out build/signoff/dev_t4``, 4.2 min), with the supply feed points of the new outline
(``make supply-top-l256``) and release 1.4's partition report:

==============  ========================================================================
check           result
==============  ========================================================================
slack           pass, 42 of 42: setup +85.4 ps (func, SS), hold +5.5 ps (func, FF)
clocks          pass, 22 of 22: skew 23.9 ps, port skew 13.8 ps, clock slew 25.2 ps
power           pass, 4 of 4: 170.97 mW (3.3889 pJ/bit at 50,450 Mb/s), unannotated pins none
ir              pass, 2 of 2: VDD 0.919% (6.43 mV at u_sc4), VSS 0.872% (6.10 mV)
electrical      pass, 13 of 13
corners         pass, 11 of 11
parasitics      pass, 3 of 3
==============  ========================================================================

The tap store's share in ``power/instances.tsv``: each ``g_slice[s].u_macro`` 2.75 uW internal
(its clock runs only at accesses) and 128.9 uW leakage; the gate 0.17 uW; the eight macros'
Liberty power 1.053 mW, plus 8 x 0.425 mW of ``macro_mw``: 4.45 mW.
Release 1.5's 256x256 (signoff-top-08): 1.2115 mW internal, 0.129 mW leakage, 3.4 mW of
``macro_mw``: 4.74 mW.
Layout a's power (same check, ``--out build/signoff/dev_ir``): 170.99 mW.
