# derivative l256: the top's settings over flow/top/settings.tcl (sourced at its end)

# the tap store: eight fakeram7_256x32 at one address (release 1.6); each one's planning power as
# sign-off's macro_mw (floorplan document, Derivative l256, Power)
set plan(store_master) fakeram7_256x32
set plan(store_count) 8
set plan(store_mw) 0.425
# clk_half at the grade's 1.110 ns core period: 450.45 MHz (the power stage's drop estimate)
set plan(sram_clock_mhz) 450.45
# the store's four pairs between the history pairs' columns, west to east: none at the west end,
# which the sample registers take from the rx_data pins; two in the middle gap, nearest the tap
# ports' mean; one in each gap beside it; none at the east end (floorplan document, Derivative
# l256, Macros)
set plan(store_gaps) {0 1 2 1 0}
# setup slack that the recovery after the tree leaves in hand, ps (as the grade's: grade/g900.top.tcl)
set plan(recovery_setup_margin) 100
# each partition's pair stands at its pins, the north row's along the spine's north edge and the
# south row's along its south edge
set plan(pair_tiers) 2
# the outline by the 52% rule at the least channel: the spine grows until the top's own area is
# reached (floorplan document, Derivative l256, Outline)
set plan(channel_planned_max) $plan(channel_min)
set plan(spine_max) 80.0
# SRAM lead, ps: at release 1.4's 30 ps the derivative's SRAM branch came 27.1 ps ahead of the
# registers, and the routed repair put 1,860 hold buffers at the top, 225 more at SRAM inputs than
# release 1.4; at 36 ps it came 42.9 ps ahead, with 1,278 hold buffers and 88.2 ps of derated skew
# in clk_half at an SRAM pin (release 1.5, runs record l256-02). In release 1.6 the history branch
# came 31.6 ps ahead at 36 ps (two 16 ps delay cells), and 987 hold buffers served history SRAM
# inputs against 528 in release 1.5; at 42 ps it takes one cell (runs record l256-03)
set clock(sram_lead) 42
# pins: release 1.4's, moved onto the derivative's outline with their edges and order (l256/pins_move.py)
set plan(pins_table) [file join [file dirname $::env(STAGE_OUT)] pins.txt]
