# detailed route on M2 to M5, then the router's own check
source flow/sc/common.tcl

set ::clock_tree_built 1
load_stage [repair_corners]
set_routing_layers -signal $sc_signal_layers -clock $sc_clock_layers
lassign [split $sc_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [stage_report drc.rpt] -verbose 0
# with the hold split, hold waits for the routed hold stage at FF alone (flow/sc/hold.tcl)
set ::routed_skip_hold $sc_hold_split
tool_hook after_detailed_route
report_area
save_stage
