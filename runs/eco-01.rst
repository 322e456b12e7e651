eco-01: metal-only supply ECO of the routed top of release 1.0
==============================================================

Inputs
------

1. Base: the routed top of release 1.0, ``build/tceq_top/11_detailed_route.odb`` of the clean
   build top-pr-05 (final DEF sha256 6dc22cc1ab05); partition of the same build (final DEF
   sha256 ec5c60af3aa3).
2. Flow: the ECO stage of commit 613588a (``flow/eco/``, ``flow/top/eco.tcl``,
   ``flow/sc/eco.tcl``), list ``flow/top/eco.list`` (mode metal, two straps); partition list
   ``flow/sc/eco.list`` (mode all, no change).
3. Commands: ``make final-top`` (ECO, fill and final; 8 threads, the timing scenes 2 threads
   each), then ``signoff run signoff/tceq_top.toml --only power,ir`` (``build/flow/eco_ir``,
   6.0 min), ``make base-top base-check`` and ``make metal-only-top``.

Cause
-----

1. The worst VDD pin of 1.0 reads 7.44 mV (1.063%) at ``load_slew2105`` (116.6, 114.75 um),
   against the top's 1.2% (signoff-top-03).
2. The rows beside the tap store's west edge end at x = 116.802 um; the top grid's last VDD M5
   strap west of the tap store is at x = 112.08 um (the next, 117.42 um, falls inside the
   macro). Along the rail at y = 114.75 um the drop rises from 3.72 mV at x = 111.8 um to
   7.44 mV at the rail's end: 3.2 mV on 4.7 um of M1 and M2 rail, 0.018 um wide.
3. The rails east of x = 112.5 um between y = 113.1 and 121.3 um draw 0.197 mA in all
   (branch currents of sign-off's VDD analysis); 41 uA the most on one rail.
4. The east edge repeats the layout: rows begin at x = 151.2 um, 4.0 um west of the VDD strap at
   155.28 um; 6.05 mV (0.864%) at ``PHY_EDGE_ROW_414_2_Left_1528``, the next worst spot.
5. Only the west cluster lies within 90% of the worst (15 pins at 6.70 mV or more, all at
   x = 114.9 to 116.7 um, y = 114.75 um).

Change
------

Two VDD straps on M5 (derivation: floorplan document, Supply ECO of release 1.1):

========  =========  =======  ==================  =====================  ===========
edge      x (um)     width    y (um)              via stacks to rails    M5-M6 vias
========  =========  =======  ==================  =====================  ===========
west      116.544    0.12 um  113.107 to 121.253  16                     1
east      151.44     0.12 um  113.107 to 121.253  16                     1
========  =========  =======  ==================  =====================  ===========

Each stack is the grid's own (VIA23, VIA34, VIA45 and the M3 fill rectangle of the grid's
stacks), at each VDD rail that the strap crosses.

Reroutes
--------

1. Nets with a wire within 0.05 um of a new shape on its layer: 174; their wires were taken up,
   globally routed again (incremental) and routed in detail.
2. Nets whose wire length changed: 799 (the 174, and neighbours that the router moved to make
   way). No instance was added, removed, resized or moved.
3. Router violations after the ECO: 0; wiring faults: 0. The four violations that the router
   counts among cells and supplies (a short on M6) were there in 1.0 (detailed route stage of
   top-pr-05) and are not of this change.

Before and after
----------------

Timing of the ECO stage's own scenes (extracted wires, committed constraints, one corner a
session), ps:

========  =============  ============  ============  ============
scene     setup before   setup after   hold before   hold after
========  =============  ============  ============  ============
func SS   255.6          255.6         25.2          25.2
func FF   473.8          473.8         8.1           8.1
shift SS  4,842.2        4,842.3       25.2          25.2
shift FF  5,237.6        5,237.6       6.5           6.4
========  =============  ============  ============  ============

Slew, capacitance and fanout: 0 violations in every scene, before and after.

Static drop at TT (sign-off's ir, the workload's power, 155.53 mW):

======  ======================================  ========================================
rail    1.0 (signoff-top-03)                    1.1 (``build/flow/eco_ir``)
======  ======================================  ========================================
VDD     1.063%, 7.44 mV, ``load_slew2105``       0.855%, 5.99 mV, ``u_sc5`` supply pin
        (116.6, 114.75 um)                      (89.4, 56.4 um)
VSS     0.867%, 6.07 mV, ``u_sc1``              0.867%, 6.07 mV, ``u_sc1``
======  ======================================  ========================================

Drop maps of VDD: ``runs/top-pr-05-drop-vdd.png`` (1.0) and ``runs/eco-01-drop-vdd.png``
(after the ECO; limit 1.2% as red, black cross at the worst pin).

Metal only
----------

1. ``make base-check``: the top rebuilt from the same routed database with an empty ECO list
   (``build/tceq_top/base/``) gives 1.0's final DEF (6dc22cc1ab05) and GDS (4a452257c7f2), byte
   for byte; the partition's final DEF and GDS equal 1.0's.
2. ``make metal-only-top``: the ECO'd top against that base: 37 front-end, outline and marker
   layers XOR-equal (96 s, 4 threads); 43,684 components with the same masters, statuses,
   places and orientations.

What did not work
-----------------

1. The first stacks had no M3 fill: the router left 64 RECTONLY violations on M3, one at each
   stack. The grid generator joins each stack's two M3 enclosures with a 0.090 x 0.034 um fill
   rectangle; the stage now copies the fill of the grid's own stack.
2. The first timing scenes read the constraints before the extracted wires. The port budgets
   then counted from the unextracted tree, and shift mode at SS read two hold misses that
   sign-off does not see (-5.2 ps at ``u_gear.presented_data[189]`` SI, -1.9 ps at
   ``u_in.edge_data[154]``). Read as sign-off reads them, wires first, they read +25.2 ps.

3. The stage's repair in mode all first ran at the detailed route's hold margin (5 ps): for one
   moved cell (``make test-eco-repair``) the router's repair padded 729 endpoints that met hold
   narrowly and put in 372 hold buffers. At a margin just under 0 (-0.001 ps) it mends the one
   slew miss by resizing the moved buffer and adds nothing.

Open
----

1. In metal-only mode the stage fixes no timing by routing (layer or detour); it stops with the
   failing paths. The ECO of 1.1 missed nothing, so the case did not arise.
2. The drop near the macros rests on the SRAMs' typical views and taken powers.
