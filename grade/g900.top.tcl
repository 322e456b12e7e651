# speed grade g900: the top's settings over flow/top/settings.tcl (sourced at its end)

# hold repair at FF alone (flow/top/hold.tcl; design review K2)
set plan(hold_split) 1
# setup slack that the recovery after the tree leaves in hand, ps (as the partition's: grade/g900.sc.tcl)
set plan(recovery_setup_margin) 100
