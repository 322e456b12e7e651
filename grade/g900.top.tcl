# speed grade g900: the top's settings over flow/top/settings.tcl (sourced at its end)

# pins: release 1.3's, shape for shape, so that the grade drops into the same chip floorplan
# (flow/top/pins.tcl reads them from release 1.3's pin and outline table, the grade's [frozen] table's source)
set plan(pins_table) signoff/frozen/tceq_top_release13.txt
# setup slack that the recovery after the tree leaves in hand, ps (as the partition's: grade/g900.sc.tcl)
set plan(recovery_setup_margin) 100
# hold repair stays in the repair stages' sessions with SS and FF loaded (plan(hold_split) 0): with FF
# alone (design review K2) the grade's trial had more hold buffers at both levels (runs record g900-03)
