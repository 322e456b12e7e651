sc-04: tceq_sc to final outputs and views, placement density 0.64
=================================================================

Inputs: as sc-03, with ``sc_place_density`` 0.64; ``make final-sc views-sc picture-sc``;
signoff ``--only slack,clocks,placement,routing,grid`` on a project copy of the configuration.
Picture: ``sc-04-place.png``; worst paths: ``sc-04-place-paths.txt`` and ``sc-04-final-paths.txt``.

Figures by stage
----------------

======================  ========================================================================
stage                   figures (SS unless named)
======================  ========================================================================
synthesis               22,418 cells, 3,610 registers, 3,145.1 um2
floorplan               core 54.216 x 108.540 um, die 56.376 x 110.700 um, 292 pins on M5
scan swap               3,610 flops, 3,408.3 um2 (57.9%)
scan stitch             four chains of 903, 903, 903, 901 flops
placement repair        clk_dsp +257.1 ps, clk_half +423.2 ps (ideal clocks), 58.5%
clock tree              latency 150.3 to 166.5 ps, skew 16.1 ps (builder, no derate); 186 buffers
repair after the tree   clk_dsp +235.7 ps, clk_half +334.5 ps, hold +5.0 ps, 824 hold cells, 60.6%
global route            overflow 0 (was 1 track at 0.70), 31.8% of M2-M5; clk_dsp +232.9 ps
detailed route          0 violations; routed repair: hold +7.3 ps, 61.4%
final, signoff          setup +257.6 ps (SS), hold +7.0 ps (FF), latency 147.4 ps, skew 15.9 ps
views                   LEF, Liberty SS, TT, FF, each in a session of its own
======================  ========================================================================

SLVT: 383 of 24,691 cells (1.6%) in sc-03's final netlist, against a limit of 28%.

Open
----

1. The flow's own final report reads hold -7.3 ps at FF on input-port paths, where signoff reads
   +7.0 ps; the views are written from that layout.
