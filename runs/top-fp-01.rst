top-fp-01: floorplan, macros, pins and grid of tceq_top
========================================================

Inputs
------

1. Netlist: the top RTL of the working tree on this date, synthesized with ``tceq_sc`` as a black box, SS, LVT and SLVT: 12,446 cells, 4,076 registers.
2. Partition outline: the stand-in abstract of ``flow/top/standin_partition.tcl``, 56.052 x 111.780 um, pins on the south edge on M5.
3. Constraints: the stand-in of ``flow/tceq_top.mk`` (clocks and port budgets), until the top's own land.
4. Commands: ``make floorplan-top macros-top pins-top power-top test-floorplan-top picture-top``.

Figures
-------

=================================  ======================  ================================
figure                             value                   note
=================================  ======================  ================================
die                                235.872 x 273.780 um    core 1.08 um inside the die
spine                              48.06 um                tap store 46.80 um and two halos
channels between partitions        3.13 um                 plan 2 to 6 um, limit 12 um
own area (die less partitions)     14,453 um2
cells after the scan swap          2,146.8 um2             4,072 flops swapped
macros                             5,301.4 um2             16 x 234.1 um2, 1 x 1,556.1 um2
utilization of the own area        51.5 %                  plan 52 %
history pair corridors             6.91 to 6.97 um         64 driven inputs a macro
tap store corridor                 3.40 um                 265 driven inputs
pins                               387 west, 233 east,     clk_dsp at (0.51, 0) um on M7
                                   163 south
static drop, VDD, TT               0.89 %                  planning powers, 28 pads
static drop, VSS, TT               0.75 %                  planning powers, 28 pads
floorplan check                    92 passed, 0 failed     damaged copy: 2 faults found
=================================  ======================  ================================

Planning powers: 15 mW a partition, 1.5 mW a history macro, 3.0 mW the tap store, cells by their Liberty at SS; 147 mW in all.
Pads: 16 um, on a checkerboard whose same-rail neighbours are 50 um apart; the drop counts from points on the M9 straps under each pad.

Picture
-------

``top-fp-01.png``: the partitions in two rows, the spine with the 17 macros, pins on the west, east and south edges.

Reading
-------

1. Utilization is 51.5 % at the least spine and a 3.13 um channel; the next channel step (2.70 um) gives 52.2 %.
2. The pairs of ``u_sc2`` and ``u_sc5`` sit 30.3 and 21.4 um from their partitions' history pins: the half rows are full (98 um of macros and corridors in 99 um).
3. The stand-in puts the partition pins at the middle of the edge; the partition's own abstract will move the pairs.
