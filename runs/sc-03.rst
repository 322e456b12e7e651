sc-03: tceq_sc to final outputs, TAPS = 4, placement density 0.70
==================================================================

Inputs: RTL with ``TAPS = 4`` (22,418 cells, 3,610 registers, 3,145.1 um2 after synthesis);
``make final-sc views-sc``; signoff ``--only slack,clocks`` on a project copy of the configuration.

Report lines
------------

::

  [INFO GRT-0096] Final congestion report:
  M4              152888         56119           36.71%             1 /  0 /  1
  Total           628158        188073           29.94%             1 /  0 /  1
  [INFO GRT-9011] Tightest area (18.2, 21.7) (20.5, 23.9) um: 99% of what detailed routing can fill

  flow, final, SS and FF on its own extraction:
  sample_tag[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   91.35   82.29   -9.06 (VIOLATED)

Diagnosis
---------

1. Overflow: the placement picture showed clumps packed to the target density of 0.70 beside
   empty area, at 58% utilization; the tightest global-route cell lies in such a clump of FIR
   adders 20 um above the pins. Fix in sc-04: density 0.64.
2. Hold: the flow's last report reads input-port paths 9 ps short at FF; the routed repair
   (which pads hold on extracted wires) read +3.6 ps before and +7.9 ps after it, and signoff
   +6.8 ps. The flow's own report is the outlier: signoff's figures stand.

Figures
-------

==========================================  ============================
figure                                      value
==========================================  ============================
global route                                1 track over on M4
detailed route                              0 violations
setup, SS, signoff                          +262.5 ps
hold, FF, signoff                           +6.8 ps
slack and clocks checks                     30 of 30, 13 of 13 passed
==========================================  ============================
