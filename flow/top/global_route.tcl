# global route: signals M2 to M7, the trunk on M6 and M7; repair on the routes' parasitics
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $plan(signal_layers) -clock $clock(trunk_layers)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_report congestion.rpt] -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $plan(setup_margin)
repair_timing -hold -hold_margin $plan(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_report congestion_after.rpt] -allow_congestion
estimate_parasitics -global_routing

report_clock_latency
report_area
report_stage_timing
save_stage
