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
top's own area at 52%                  (1,690 + 3,745 + 1,556) / 0.52        13,440 um2
macro row length                       16 x 8.36 + 33.25 um                   167 um
spine height                           46.8 um macro plus two 1.6 um rows     50 um
die width                              4 x 56 um + 3 channels of 4 um         236 um
die height                             2 x 112 um + 50 um                     274 um
=====================================  =====================================  ==============

The top's own area is the die minus the eight partition outlines.
At 236 x 274 um it is 64,664 - 8 x 6,272 = 14,488 um2, so the planned
top sits at 48% and the spine has room for growth.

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
4. Sign-off takes 1.5 mW for each two-port SRAM and 3 mW for the 64x256.

Routing
-------

Partitions route signals on M1 to M5.
The top routes signals on M1 to M7.

Clock tree
----------

1. An M6/M7 trunk with a non-default rule runs from the southwest
   ``clk_dsp`` pin to the spine centre.
2. A balanced tree runs along the spine to the eight partition clock pins
   and the top's sinks.
3. Clock buffers use the fastest Vt, and clock wires are estimated on their
   real layers.
4. Macro clock pins are balanced with the registers, not put on a separate
   macro tree.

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
Then the 5% derate on the unshared paths keeps the derated skew within the
requirements' 100 ps.

Ratio crossings
---------------

Every divided clock has the phase that ``div_clr`` fixes, so crossings
between clk_dsp, clk_half and clk_qtr are synchronous.
A multicycle path stands only behind a phase-qualified enable, with an
assertion in the RTL that checks the phase.
hclk crossings use synchronizers or data qualified by one.
The crossing table lists each crossing with its path count, its worst setup
and hold slack at SS and FF, and its launch-to-capture skew.
