# ECO stage of the top, between detailed route and fill: the changes of flow/top/eco.list on the
# routed database, the nets that they displace routed again, the router's repair where timing or a
# limit is missed (in mode all), then timing at SS and FF in both modes (flow/eco/eco.tcl)
source flow/top/settings.tcl
source flow/top/plan.tcl
source flow/eco/eco.tcl

set ::clock_tree_built 1

proc eco_load {} {
  global plan clock
  load_stage {ss ff}
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $plan(signal_layers) -clock $clock(trunk_layers)
}

# the taken-up nets on the detailed route stage's layers
proc eco_route {nets} {
  return [eco_route_nets $nets M2 M7]
}

# the router's repair on extracted wires, as the detailed route stage runs it, at the ECO's margin
proc eco_repair {} {
  set ::plan(routed_hold_margin) $::eco_repair_hold_margin
  tool_hook top_after_detailed_route
}

# the committed list, or another one (ECO_LIST): the base of a release is rebuilt with an empty one
eco_run top [expr {[info exists ::env(ECO_LIST)] ? $::env(ECO_LIST) : "flow/top/eco.list"}]
