# repair after the tree: constraints read again with the tree built, setup at SS, hold at SS and FF
# (with plan(hold_split), hold in its own stage at FF alone: flow/top/hold.tcl)
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage [repair_corners]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $plan(setup_margin)
# setup slack over the recovery margin goes to smaller and slower cells
repair_timing -recover_power 100 -setup_margin $plan(recovery_setup_margin)
if {!$plan(hold_split)} {
  repair_timing -hold -hold_margin $plan(placed_hold_margin) -hold_missed_only
}
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency
report_area
report_stage_timing
save_stage
