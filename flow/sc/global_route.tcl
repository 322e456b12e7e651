# global route on M2 to M5, repair on its wires, and a route again over the repaired cells
source flow/sc/common.tcl

set ::clock_tree_built 1
load_stage [repair_corners]
set_routing_layers -signal $sc_signal_layers -clock $sc_clock_layers
set_global_routing_layer_adjustment $sc_signal_layers $sc_layer_adjustment

global_route -congestion_report_file [stage_report congestion_first.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $sc_setup_margin
if {!$sc_hold_split} {
  repair_timing -hold -hold_margin $sc_routed_estimate_hold_margin -hold_missed_only
}
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file [stage_report congestion.rpt]
estimate_parasitics -global_routing

report_clock_latency -digits 1 > [stage_report clocks.rpt]
report_clock_skew -digits 1 >> [stage_report clocks.rpt]
report_area
report_stage_timing
save_stage
