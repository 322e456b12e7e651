Integration notes
=================

The block is delivered as one hardened top ``tceq_top`` that contains eight
copies of the hardened partition ``tceq_sc``.
The chip places two such blocks.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

===========================  ===============================================
view                         file
===========================  ===============================================
top layout                   ``tceq_top.gds`` (partitions merged)
top abstract                 ``tceq_top.lef``
top timing                   ``tceq_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
top netlist                  ``tceq_top.v`` (scan stitched)
top parasitics               ``tceq_top.spef``
partition layout             ``tceq_sc.gds``
partition abstract           ``tceq_sc.lef``
partition timing             ``tceq_sc_ss.lib``, ``_tt.lib``, ``_ff.lib``
partition netlist            ``tceq_sc.v``
partition parasitics         ``tceq_sc.spef``
constraints                  ``tceq_top.func.sdc``, ``tceq_top.shift.sdc``,
                             ``tceq_sc.func.sdc``, ``tceq_sc.shift.sdc``
crossing table               ``crossings.txt``
===========================  ===============================================

Each timing view is written in a session with one corner loaded, from
constraints without a driving cell on the clock port, so the fast view holds
the fast clock-to-output.

Clocks
------

1. ``clk_dsp`` enters at the southwest corner on M7.
   The block's insertion delay from that pin is at most 595 ps to clk_dsp
   registers and 714 ps to divided-clock registers, at SS with OCV.
2. ``hclk`` is asynchronous to ``clk_dsp``.
3. clk_half and clk_qtr do not leave the block.
   ``dec_phase`` gives the FEC decoder the phase of clk_qtr.
   The decoder must align its 200 MHz capture clock to ``dec_phase`` after
   every reset and every ``div_align`` pulse.

Resets and alignment
--------------------

1. ``rst_n`` and ``hresetn`` assert asynchronously and are released through
   the block's own synchronizers.
2. A ``div_align`` pulse that moves the divided clocks' phase is allowed only
   with every subcarrier disabled.
3. After ``rst_n`` the registers written over AHB are sent again; software
   sees ``STATUS[1]`` high until that is done.

Modes
-----

=========  ===========================================================
mode       settings at the ports
=========  ===========================================================
``func``   ``scan_mode`` = 0, ``scan_en`` = 0
``shift``  ``scan_mode`` = 1, ``clk_dsp`` and ``hclk`` at 100 MHz
=========  ===========================================================

Scan has 36 chains (``scan_in[35:0]``, ``scan_out[35:0]``): four in each
partition, three clk_dsp chains and one hclk chain of the top.
ASAP7's scan flop has only an inverted output, so a chain may invert the
shifted data.

Power
-----

The top grid runs on M6 to M9.
Supply is taken from pads on M9 about 50 um apart per rail.
The block's share of the 3% static drop is 1.2% down to the partition pins
and 1.8% inside each partition.
