eco-02: the tap-save change as a metal-only ECO of release 1.2's routed partition
===================================================================================

Release 1.3 makes one functional change (specification, Tap save and restore): the partition drops
the LMS update at every clk_half edge of a save's beats, so that every beat holds the taps at the
save's first edge.
The change is made after tape-out: release 1.2's RTL and flow stay as they are, the RTL change is
``eco/eco1.patch`` on a copy, and the layout change is the ECO stage on 1.2's signed-off partition
with the list ``eco/eco1.sc.list``, through two spare cells.

Inputs
------

1. Base: release 1.2's partition, ``build/tceq_sc/12_final.odb`` (final DEF sha256 4abe0cc19388,
   GDS 7c3526eedf9e, held to its sums by ``make base-check``), and the top's filled database
   ``build/tceq_top/12_fill.odb`` (its base DEF 8ff60bb512e6).
2. Flow: the ECO stage of commit 538c949 (``flow/eco/eco.tcl``: ``net``, ``gate`` and ``loads``
   lines), the chain of ``flow/eco1.mk`` (commit b50fa28): ECO stage, final, views; the top's final
   stage with the new partition's views and GDS.
3. Commands: ``make eco1-layouts`` on the build of release 1.2 (8 threads, the ECO's timing scenes
   2 each), ``make equivalence-sc-eco1 eco1-logic-diff eco1-top-same``, then sign-off's groups on
   ``signoff/tceq_sc_eco1.toml`` and ``signoff/tceq_top_eco1.toml``. The clean build top-pr-09
   repeats them from a fresh clone.

Logic difference
----------------

``make eco1-logic-diff`` prints the enable cone of the write-back register
``u_lms.write_valid$_DFF_P_`` in 1.2's final netlist and in the patched copy's synthesis
(``flow/eco/cone.py``).

1. 1.2's final netlist: the LMS update is ``_21195_``, the output of the AND5 ``_40530_`` of
   ``half_enable``, ``!restore_hold``, ``!restore_notice``, ``corr_valid`` and ``!frozen``.
   Its loads are ``_40531_/B``, ``_40535_/A`` (an inverter) and ``_43977_/B`` (write_valid's D
   gate, with ``half_rst_n``).
2. The patched synthesis (22,407 cells against 1.2's 22,418) folds two more literals into the same
   function: ``tap_cmd_save`` and ``!saving`` (the OR5 ``_40517_``).
3. The change is therefore ``update AND !saving AND !tap_cmd_save`` on the update's three loads.
   Two gates serve it: ``NAND2(_21195_, u_tapio.saving$_DFFE_PP_/QN)`` then
   ``NOR2(that, tap_cmd_save after its input buffer input1591)``.
   In reset the window has no effect, since the loads' reset terms win; equivalence proves it.

::

    cone of u_lms.write_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L) in build/tceq_sc/final/final.v, 3 levels
      _25275_: _43977_/Y AND2x2_ASAP7_75t_L A=net95 B=_21195_
        _21195_: _40530_/Y AND5x1_ASAP7_75t_L A=_03724_ B=_03576_ C=_03568_ D=_21194_ E=_03577_
    cone of u_lms.write_valid$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) in build/eco1/tceq_sc/synth/synth.v, 3 levels
      _21287_: _40600_/Y NOR2x1_ASAP7_75t_L A=_21194_ B=_03575_
        _21194_: _40518_/Y OR3x1_ASAP7_75t_L A=_21190_ B=_03580_ C=_21193_
          _21193_: _40517_/Y OR5x1_ASAP7_75t_L A=_03725_ B=tap_cmd_save C=_21191_ D=_21192_ E=_03579_

Spares chosen
-------------

Each gate takes the free spare of its kind nearest to the centroid of the other pins on the nets
that it joins (the ECO stage's query; the list holds no coordinate).

=========  =============  =======  ===================  ==============  =========================================
gate       spare          cluster  centre (um)          distance (um)   nets
=========  =============  =======  ===================  ==============  =========================================
save_nand  spare_9_nand1  9        (27.864, 15.525)     11.181          A ``_21195_``, B ``_03584_``, Y ``eco1_update_n``
save_nor   spare_9_nor1   9        (25.650, 15.255)     1.419           A ``eco1_update_n``, B ``net1591``, Y ``eco1_update``
=========  =============  =======  ===================  ==============  =========================================

``eco-02-spares.png`` (``make picture-eco1``, reduced to 48 colours) shows the two spares and the
changed nets, 14 um around the spares, signal wiring hidden: ``tap_cmd_save``'s net from the spine
edge below, ``!saving`` from above.

The NAND's point lies 11.2 um north of cluster 9, since ``_03584_`` (``!saving``) has five loads
further north; cluster 9 is still the nearest with a free NAND2.

Routes
------

Only the seven changed nets were routed again; the router moved no neighbour.

==================  ==================  =================
net                 before (um)         after (um)
==================  ==================  =================
``_03584_``         9.489               20.646
``_21195_``         0.630               8.472
``eco1_update``     new                 6.720
``eco1_update_n``   new                 2.340
``net1591``         22.842              23.028
``spare_9_hi``      1.910               1.820
``spare_9_lo``      3.951               3.753
==================  ==================  =================

Router violations 0, wiring faults 0.

Timing
------

The ECO stage's scenes (extraction of the ECO'd database, each mode and corner in a session of its
own); slack in ps.

==========  ==============  ==============  ==============  ==============  =====================
scene       setup before    setup after     hold before     hold after      through the spares
==========  ==============  ==============  ==============  ==============  =====================
func SS     176.2           176.2           19.4            19.3            setup 390.3, hold 64.1
func FF     470.3           470.3           4.6             4.6             setup 739.4, hold 19.6
shift SS    4962.9          4962.9          19.4            19.3            setup 5012.1, hold 63.8
shift FF    5310.5          5310.0          5.1             5.1             setup 5323.0, hold 20.9
==========  ==============  ==============  ==============  ==============  =====================

No spare buffer was needed for hold: the worst hold through the new gates is 19.6 ps at FF.

Frozen figures
--------------

Sign-off's frozen check on ``signoff/tceq_sc_eco1.toml`` (start: 1.2's final DEF):
pins, pin order, outline, placement and base layers 5 of 5;
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7``.
On ``signoff/tceq_top_eco1.toml`` (start: 1.2's top netlist): ports, netlist, clock tree and
logic 4 of 4; the top's DEF equals its 1.2 base byte for byte (``make eco1-top-same``).

============================================  ==================  ======================================
figure                                        release 1.2         release 1.3
============================================  ==================  ======================================
partition final DEF sha256                    4abe0cc19388        31088fe53a45
partition GDS sha256                          7c3526eedf9e        b0184d4ac11c
partition abstract (LEF) sha256               b8a3ed258a14        b8a3ed258a14
top final DEF sha256                          8ff60bb512e6        8ff60bb512e6
cells of the partition                        unchanged           0 added, 0 removed, 0 resized, 0 moved
spares used in the partition                  0 of 168            2 (nand 23 and nor 23 of 24 left)
partition setup / hold (sign-off, SS / FF)    +190.0 / +3.9 ps    +190.0 / +3.9 ps
partition power (TT, workload)                9.946 mW            9.946 mW
============================================  ==================  ======================================

Equivalence
-----------

1. The patched copy's synthesis against the patched RTL: equivalent.
2. The ECO'd final netlist against that synthesis: equivalent (26,118 fill, decap and tap cells
   without signal pins left out).
3. The ECO'd netlist against 1.2's RTL, a trial of the ECO stage's development: not equivalent,
   ``tap_out_data[0]`` differs, as it must.

What failed
-----------

1. The first RTL diff failed the design's own assertion ``update_latency`` on a save between two
   bursts (design review E1): the premise left out only a disable, a freeze and a restore.
   The patch now leaves out a save too, with no gate changed.
2. ``no_load_in_save`` missed a restore load at E0 (design review E5); the patch widens it.
3. The frozen check refuses a start whose content equals the final layout ("frozen.start is the
   final layout itself"), which the top's is. The top's table starts from its netlist, and
   ``make eco1-top-same`` stands in for its layout keeps.
4. An ``.odb`` start is refused by sign-off's reader (database schema 0.139 against 0.129), so both
   starts are DEF or netlist.

Not run: the ECO stage's retry after a router stop on a pin without access (DRT-1231) was not
needed and stays unexercised.
