# speed grade g900: the partition's settings over flow/settings/tceq_sc.tcl (sourced at its end)

# outline: release 1.3's, so that the grade drops into the same chip floorplan (die 56.376 x 110.700
# um less the 1.08 um margin on each side)
set sc_core_size {54.216 108.540}
# setup slack that the power and area recovery after the tree leaves in hand, ps: release 1.2 kept
# 150 ps at 1250 ps and signed off the partition at +190.0 ps and the top at +123.1 ps (the routed
# layout 40 ps over and 27 ps under what the tree's estimate kept); at 1110 ps, 100 ps leaves the
# top over the 60 ps that a later ECO keeps
set sc_recovery_setup_margin 100
# hold repair stays in the repair stages' sessions with SS and FF loaded (sc_hold_split 0): with FF
# alone (design review K2) the grade's trial had more hold buffers at both levels (runs record g900-03)
