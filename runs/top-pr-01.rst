top-pr-01: tceq_top placed, clocked and routed on the partition's views
========================================================================

Inputs
------

1. Netlist: the top RTL of the working tree on this date, synthesized with ``tceq_sc`` as a black
   box and its SS view: 12,682 cells after the scan swap (4,072 flops).
2. Partition: ``build/tceq_sc/views`` (56.376 x 110.700 um, pins on the south edge on M5, one
   timing view a corner) and ``build/tceq_sc/final/final.gds``.
3. Constraints: ``constraints/tceq_top.func.sdc`` (mode func) at SS, hold at SS and FF.
4. Commands: ``make final-top`` (17 min 34 s wall, 4 threads, cores 8 to 11), then
   ``signoff run signoff/tceq_top.toml --only slack,electrical,clocks,placement,routing,grid,ir``.

Floorplan
---------

==============================  ===========================  =================================
figure                          value                        note
==============================  ===========================  =================================
die                             237.600 x 271.620 um
core                            1.08 um inside the die       rows only in the spine
spine                           48.06 um                     rows 45.90 um, 1.08 um clear of
                                                             the partitions' pin edges
channels between partitions     3.24 um                      plan 2 to 6 um, limit 12 um
own area                        14,610 um2                   die less 8 partitions
utilization at the floorplan    51.3 %                       2,187.4 um2 cells, 5,301.4 um2
                                                             macros; plan 52 %
utilization after routing       56.8 %                       3,000.1 um2 cells
pairs from their pins           86.8 um in all, 26.4 at      ``u_sc4``'s pair; tap store
                                most                         14.5 um east of the centre
static drop, TT, planning       VDD 1.11 %, VSS 1.04 %       28 pads a rail, 15 mW a partition
floorplan check                 92 passed, 0 failed          damaged copy: 2 faults found
==============================  ===========================  =================================

Stages (SS, setup slack in ps and share of the period)
-------------------------------------------------------

===============  =======  ============  ============  ============  ============  ==========
stage            cells    clk_dsp       clk_half      clk_qtr       hclk          hold (ps)
===============  =======  ============  ============  ============  ============  ==========
place repair     16,062   257.9 (20.6)  300.7 (12.0)  235.4 (4.7)   384.6 (9.6)   11.4 (ideal)
clock tree       16,348   -86.4 (-6.9)  407.4 (16.3)  655.5 (13.1)  390.0 (9.7)   before repair
global route     22,228   252.2 (20.2)  203.6 (8.1)   250.1 (5.0)   129.1 (3.2)   6.8
detailed route   23,020   260.8 (20.9)  208.7 (8.3)   267.8 (5.4)   163.2 (4.1)   5.6
===============  =======  ============  ============  ============  ============  ==========

Clock tree: partition clock pins 192.8 to 208.6 ps at SS with derates (limit 220); divided
registers within 5 ps of the undivided at the tree (4 delay cells behind each divider gate);
SRAM clock pins 23 ps and 175 sample registers 11 ps ahead of the registers' mean.
Hold repair added 5,423 buffers in all.

Routing: 278,368 um of signal wire (M6 74,256, M7 50,828), 245,501 vias, 0 router violations.

Sign-off (extracted, all modes and corners)
-------------------------------------------

=======================  ================================================
group                    result
=======================  ================================================
placement                PASS, 4 of 4
grid                     PASS, 7 of 7
electrical               PASS, 13 of 13
slack                    PASS, 42 of 42: setup +174.3 ps (func, SS), hold +1.8 ps (FF)
routing                  PASS, 5 of 5, 0 violations
ir                       PASS, 0.80 % (5.6 mV), fed over all M9 pin shapes
clocks                   PASS, 22 of 22: skew 118 ps, slew 25 ps, latency 422 ps (clk_qtr, SS)
=======================  ================================================

Not run here: function, logic, decks, power, sdc, constrained, exceptions, levels.

Pictures
--------

``top-pr-01-floorplan.png``: the floorplan with pins, before the grid.
``top-pr-01-routed.png``: the routed top without the grid's wires.

Reading
-------

1. Hold is +1.8 ps at FF: thin. Each estimate from placement to extraction moved the clock tree
   by some ps, and global route repaired 2,700 ends that the tree stage had closed.
2. The drop that sign-off read (0.80 %) feeds the grid at every M9 strap; with pads it is 1.11 %
   by the flow's own estimate, against 1.2 %.
3. ``u_sc4``'s pair has a 13.36 um corridor: the west end's room under 14 um went into it.
