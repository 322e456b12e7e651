l256-02: the derivative's first layouts through sign-off, and the SRAM lead
============================================================================

The derivative's top built with ``make GRADE=l256 final-top`` around release 1.4's partition, with
pins from release 1.4's table moved onto the outline (``l256/pins_move.py``), from the RTL patch
``l256/l256.patch`` (its RTL as committed for release 1.5), at 8 threads.
A build of the same settings at 6 threads gave the same final DEF (sha256 c5cbd75333a9).

The SRAM lead
-------------

At release 1.4's SRAM lead of 30 ps the routed top had 1,860 hold buffers.
By ``flow/top/hold_census.tcl``, against release 1.4's final top (top-pr-10):

===========================================  ==========  ==========  ===============
hold buffers, by the pins their chains feed  1.4        l256, 30 ps  l256, 36 ps
===========================================  ==========  ==========  ===============
all                                          1,376      1,860        1,278
SRAM inputs                                  56         281          68
scan inputs (SI)                             133        199          208
register data                                448        491          514
===========================================  ==========  ==========  ===============

The tree's log gives the SRAM branch's place against the registers' mean (``clk_half_srams``):

=======================  ===========  ==========  =========
layout                   SRAM pins    reference   lead
=======================  ===========  ==========  =========
release 1.4, lead 30 ps  321.8 ps     358.5 ps    36.7 ps
l256, lead 30 ps         347.8 ps     374.9 ps    27.1 ps
l256, lead 36 ps         332.0 ps     374.9 ps    42.9 ps
=======================  ===========  ==========  =========

The 16 ps delay steps put release 1.4's branch 6.7 ps past its aim and the derivative's 2.9 ps
short of it; at 30 ps the SRAM inputs' 50 ps of hold took 225 more buffers.
The clock report at 36 ps (func, SS, derated): skew in clk_half 88.2 ps, clk_dsp to clk_half
83.7 ps, clk_dsp 54.0 ps, all under 100 ps; insertion 364.8, 366.4 and 353.7 ps.
The derivative keeps 36 ps (``grade/l256.top.tcl``).

Routed timing in the flow's view
--------------------------------

======================  ======================  ==================
stage                   clk_dsp setup at SS     hold at FF
======================  ======================  ==================
7_place_repair          +191.3 ps               +13.4 ps
9_clock_repair          +174.2 ps               -17.3 ps (repaired later)
10_global_route         +158.5 ps               +0.4 ps
11_detailed_route       +28.9 ps                +8.1 ps
======================  ======================  ==================

The worst path after routing runs from a north partition's ``scan_out`` to the south edge's scan
port; the spine is 37.26 um taller than release 1.4's.
The ECO stage timed both modes at SS and FF and found nothing to mend.

Sign-off of these layouts
-------------------------

A whole run of ``tceq_top_l256`` (``--out build/signoff/tceq_top_l256_dev2``, 29.8 min at 8
threads): 30 checks pass; record fails (no row yet: the clean build's run writes it); goals open on
``die_area_um2`` alone (72,589 um2, pending).

===================================  ===============================================
figure                               value
===================================  ===============================================
setup, func, SS                      +61.2 ps at ``scan_out[8]`` from ``u_sc2/scan_out[0]``;
                                     +157.1 ps register to register
hold, FF                             +5.7 ps (shift), +6.2 ps (func)
static drop                          VDD 0.916%, VSS 0.949% (at most 1.2%)
power, TT, workload at 1.11 ns       170.88 mW, 3.3872 pJ/bit at 50,450 Mb/s
mutants                              28 of 30 caught (release 1.4's two survivors in
                                     ``sc_vit``), control 20 of 20
frozen                               ports and pin order pass
===================================  ===============================================

An earlier run on the layout at 30 ps stopped at power and IR drop: the configuration named the
64x256's power, which is no macro of the derivative; release 1.4's tap store moved to
``signoff/tceq_top.tap64.toml``.
