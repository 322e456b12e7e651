# detailed route of every net on the global routes
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage [repair_corners]
set_propagated_clock [all_clocks]
set_routing_layers -signal $plan(signal_layers) -clock $clock(trunk_layers)
tool_hook before_detailed_route
detailed_route -output_drc [stage_report drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring
# with the hold split, hold waits for the routed hold stage at FF alone (flow/top/hold.tcl)
set ::routed_skip_hold $plan(hold_split)
tool_hook top_after_detailed_route
report_area
report_stage_timing
save_stage
