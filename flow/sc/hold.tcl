# hold repair at FF alone, where the settings split it from the repair stages (sc_hold_split): with
# SS and FF loaded in one session, a divided clock takes the slow corner's latency up to its divider
# at FF too, so a repair there mends misses that sign-off, one corner at a time, does not see (design
# review K2). HOLD_STEP: placed (after the tree's repair), global (on global routes), routed (on
# extracted wires, the router's repair)
source flow/sc/common.tcl

set ::clock_tree_built 1
load_stage ff

proc hold_placed {} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::sc_placed_hold_margin -hold_missed_only
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

proc hold_global {} {
  set_routing_layers -signal $::sc_signal_layers -clock $::sc_clock_layers
  set_global_routing_layer_adjustment $::sc_signal_layers $::sc_layer_adjustment
  global_route -congestion_report_file [stage_report congestion_first.rpt]
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::sc_routed_estimate_hold_margin -hold_missed_only
  detailed_placement
  check_placement -verbose
  global_route -verbose -congestion_report_file [stage_report congestion.rpt]
  estimate_parasitics -global_routing
}

proc hold_routed {} {
  set_routing_layers -signal $::sc_signal_layers -clock $::sc_clock_layers
  set ::routed_skip_hold 0
  set ::routed_hold_only 1
  tool_hook after_detailed_route
}

switch -- $::env(HOLD_STEP) {
  placed { hold_placed }
  global { hold_global }
  routed { hold_routed }
  default { error "hold: HOLD_STEP is placed, global or routed, not '$::env(HOLD_STEP)'" }
}
report_area
report_stage_timing
save_stage
