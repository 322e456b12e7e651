g900-03: the grade at 1,110 ps, hold repair at FF alone against both corners loaded
===================================================================================

Two builds of the grade at 1,110 ps from commit 1c717fc side by side, alike but for the hold
repair (design review K2):

1. split: hold repaired at FF alone, in stages of its own after the tree's repair, global route and
   detailed route (``flow/sc/hold.tcl``, ``flow/top/hold.tcl``; the routed stage repairs hold only);
2. combined: hold repaired in the repair stages' sessions with SS and FF loaded, as releases 1.2
   and 1.3 did (built in build/g900/k2off; the grade's settings since).

The premise
-----------

``make g900-k2-corners`` times the grade's databases after the tree's repair, before any hold repair,
at FF, once with FF alone and once with SS and FF loaded (``flow/diag/hold_corners.tcl``):

==========  ================================  ================================
level       FF alone                          SS and FF loaded
==========  ================================  ================================
tceq_sc     103 ends under 0, worst -16.7 ps  103 ends under 0, worst -16.8 ps
tceq_top    1,227 ends under 0, worst -38.6   1,226 ends under 0, worst -37.8
==========  ================================  ================================

The worst divided-clock hold path at FF has the same clock latencies in both sessions.
The trap of sign-off's notes on closing does not act in this flow's timing sessions.

Hold buffers
------------

By ``flow/diag/hold_census.tcl`` (instances that the repair named hold*):

============================  =======  ==========  ========================================
layout                        split    combined    release 1.2 (aim 1,500 top, 500 partition)
============================  =======  ==========  ========================================
partition, final              385      371         541
top, after detailed route     2,392    1,757       1,859
top, class SRAM inputs        1,260    166
============================  =======  ==========  ========================================

1. The split's top missed hold at FF by 3.7 ps after its routed stage; the ECO stage's repair
   mended it and left setup -1.0 ps at SS, so that run stopped at the ECO stage.
2. The combined top met every scene at the ECO stage (func SS setup +94.7 ps, FF hold +8.0 ps)
   and passed through it unchanged.

Sign-off of the combined layouts
--------------------------------

Whole runs on copies of the grade's configurations pointed at build/g900/k2off (not kept):

1. partition: 29 checks pass (record failed: no row); power 11.161 mW, setup +130.7 ps, hold
   +4.3 ps.
2. top: every check but frozen passed that had ended when the record was written; frozen failed
   on the top's pins: 689 pins had moved from release 1.3's, since the pins stage places them by
   the new netlist. The grade's pins stage now places each signal pin from release 1.3's DEF
   (``plan(pins_def)``; 784 of 784 equal in a trial of the stage).
3. top power by sign-off's instances: 53.49 mW (SRAM Liberty 42.42 mW) plus 8 x 11.161 mW and the
   SRAMs' 27.0 mW: 169.8 mW, 3.365 pJ/bit at 50,450 Mb/s.

Flat timing of the combined layouts at 1,110 ps (own extraction): 56 of 56 pass; clk_dsp every
path +90.0 ps, register to register +123.9 ps, hold +5.0 ps at FF.

Decided
-------

1. The grade keeps hold repair in the repair stages' sessions (K2: no fix needed; the split
   added hold buffers at both levels and did not close the top).
2. The split stays in the flow as an option (``sc_hold_split``, ``plan(hold_split)``), and
   ``make g900-k2-trial-top`` rebuilds it in build/g900/k2split.
3. The top's pins come from release 1.3's DEF.
