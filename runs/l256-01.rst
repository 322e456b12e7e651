l256-01: the derivative's outline, the tap store's orientation and a first placement
=====================================================================================

The plan's runs for the derivative l256 (floorplan document, Derivative l256), on a draft of the
RTL change equal to the later patch in function: the top's synthesis, floorplan, macros and
placement in a scratch build, with pins placed by the netlist (not yet from release 1.4's table).

The tap store on its side
-------------------------

A route test of one ``fakeram7_256x256`` with 520 flops on its pins, in a 130 x 130 um die with
a grid of M1, M2, M5 and M6, each orientation's pins on their layer's tracks:

===========  ==================================  ==========================================
orientation  grid on the macro                   detailed route
===========  ==================================  ==========================================
R90          M6 straps joined to the M4 stripes   1,360 violations: 522 shorts of a signal
                                                 net with the macro, one at each signal pin
R270         as R90                              1,359 violations, the same kind
R0           M5 straps joined to the M4 stripes   no signal violation (622 shorts of the
                                                 test's unblocked M1 and M2 rails with the
                                                 macro, which the flow's grid does not make)
===========  ==================================  ==========================================

The macro's M4 obstruction covers the whole macro, and its signal pins are 0.024 um squares on M4
at its pin edge; turned by 90 degrees, the router reaches them only across the obstruction.
The store stands upright (R0), and the spine is set by its height.

Outline
-------

``1_floorplan.log`` of the scratch build::

  floorplan: 5177 flops swapped for their scan twins
  floorplan: macro row needs 209.78 um
  floorplan: die 235.008 x 308.880 um, spine 85.32 um, channel 2.38 um, cells 2792.5 um2,
    macros 6538.3 um2, own area 22662.7 um2, utilization 41.2%

Macros
------

The single row of release 1.4 (history pairs beside the store at the spine's middle) put pairs up to
26.42 um from their pins (``u_sc4``).
Two tiers, north partitions' pairs along the spine's north edge and south ones along its south edge
(``plan(pair_tiers) 2``), put every pair within 2.36 um of its pins, and the store 12.40 um east of
the mean of the tap ports.

Placement
---------

``7_place_repair.log``: 20,154 cells, 3,170.9 um2, 42.8% of the own area; setup at SS clk_dsp
+186.4 ps, clk_half +195.0 ps, clk_qtr +141.4 ps, hclk +276.9 ps; hold +12.6 ps; no negative slack.
The power stage's estimate with the planning powers: VDD 0.50%, VSS 0.46% (32 and 31 pads).

The same scratch build went through detailed route: no violation, clk_dsp +10.7 ps in the flow's
view at ``scan_out[8]`` (pins placed by the netlist put it elsewhere than release 1.4's table does).

Not run: sign-off on the scratch build; its pins broke release 1.4's order on every edge.
