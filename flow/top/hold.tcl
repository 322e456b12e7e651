# hold repair at FF alone, where the plan splits it from the repair stages (plan(hold_split)): with
# SS and FF loaded in one session, a divided clock takes the slow corner's latency up to its divider
# at FF too, so a repair there mends misses that sign-off, one corner at a time, does not see (design
# review K2). HOLD_STEP: placed (after the tree's repair), global (on global routes), routed (on
# extracted wires, the router's repair)
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage ff
set_propagated_clock [all_clocks]

proc hold_placed {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::plan(placed_hold_margin) -hold_missed_only
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# the global route stage's layers and adjustments; its guards over the partitions' pin rows are
# obstructions in the database already
proc hold_global {} {
  set_routing_layers -signal $::plan(signal_layers) -clock $::clock(trunk_layers)
  foreach {layer adjustment} $::route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file [stage_report congestion.rpt] -allow_congestion
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::plan(routed_estimate_hold_margin) -hold_missed_only
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file [stage_report congestion_after.rpt] -allow_congestion
  estimate_parasitics -global_routing
}

proc hold_routed {} {
  set_routing_layers -signal $::plan(signal_layers) -clock $::clock(trunk_layers)
  set ::routed_skip_hold 0
  set ::routed_hold_only 1
  tool_hook top_after_detailed_route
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
