# detailed route on M2 to M5, then the router's own check
source flow/sc/common.tcl

set ::clock_tree_built 1
load_stage {ss ff}
set_routing_layers -signal $sc_signal_layers -clock $sc_clock_layers
lassign [split $sc_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [stage_report drc.rpt] -verbose 0
tool_hook after_detailed_route
report_area
save_stage
