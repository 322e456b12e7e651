# repair after the tree: port budgets follow the built tree, so the constraints are read again;
# setup at SS, then hold at SS and FF (with sc_hold_split, hold in its own stage at FF alone)
source flow/sc/common.tcl

set ::clock_tree_built 1
load_stage [repair_corners]
estimate_parasitics -placement
repair_timing -setup -setup_margin $sc_setup_margin
# setup slack over the recovery margin goes to smaller and slower cells
repair_timing -recover_power 100 -setup_margin $sc_recovery_setup_margin
if {!$sc_hold_split} {
  repair_timing -hold -hold_margin $sc_placed_hold_margin -hold_missed_only
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 1 > [stage_report clocks.rpt]
report_clock_skew -digits 1 >> [stage_report clocks.rpt]
report_clock_skew -hold -digits 1 >> [stage_report clocks.rpt]
report_area
report_stage_timing
save_stage
