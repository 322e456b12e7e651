# ECO stage of the partition, between detailed route and fill: the changes of flow/sc/eco.list on the
# routed database, the nets that they displace routed again, the router's repair where timing or a
# limit is missed (in mode all), then timing at SS and FF in both modes (flow/eco/eco.tcl)
source flow/sc/common.tcl
source flow/eco/eco.tcl

set ::clock_tree_built 1

proc eco_load {} {
  global sc_signal_layers sc_clock_layers
  load_stage {ss ff}
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $sc_signal_layers -clock $sc_clock_layers
}

# the taken-up nets on the detailed route stage's layers
proc eco_route {nets} {
  global sc_signal_layers
  return [eco_route_nets $nets {*}[split $sc_signal_layers -]]
}

# the router's repair on extracted wires, as the detailed route stage runs it, at the ECO's margin
proc eco_repair {} {
  set ::sc_hold_margin $::eco_repair_hold_margin
  tool_hook after_detailed_route
}

# the committed list, or another one (ECO_LIST): the base of a release is rebuilt with an empty one
eco_run sc [expr {[info exists ::env(ECO_LIST)] ? $::env(ECO_LIST) : "flow/sc/eco.list"}]
