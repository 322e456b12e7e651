# global route: signals M2 to M7, the trunk on M6 and M7; repair on the routes' parasitics
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage [repair_corners]
set_propagated_clock [all_clocks]
set_routing_layers -signal $plan(signal_layers) -clock $clock(trunk_layers)
# no M6 over the partitions' pin rows: with a via on every pin of a row at one height, the pads of
# neighbours short (30 faults at the north row's pins); the pins leave on M5 into the spine instead
proc guard_partition_pins {} {
  global route
  set layer [[ord::get_db_tech] findLayer $route(pin_guard_layer)]
  set count 0
  dict for {index inst} [partitions] {
    set x0 1e18
    set x1 -1e18
    set y0 1e18
    set y1 -1e18
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set margin [um $route(pin_guard_margin)]
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {int($x0 - $margin)}] [expr {int($y0 - $margin)}] \
      [expr {int($x1 + $margin)}] [expr {int($y1 + $margin)}]
    incr count
  }
  puts "global_route: $route(pin_guard_layer) kept off the pin rows of $count partitions"
}

# nets from partition outputs, which small port buffers inside the partitions drive: a buffer
# after the pin where the slew at global route passes the share of the limit. Extracted with the
# vias' resistance, some came over the limit where the routed repair found no room
proc buffer_partition_outputs {} {
  global route
  set count 0
  dict for {index inst} [partitions] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set worst 0.0
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst > $route(partition_output_slew)} {
        insert_buffer -net [$net getName] -buffer_cell $route(output_buffer) -buffer_name partition_output
        incr count
      }
    }
  }
  puts "global_route: $count partition output nets over $route(partition_output_slew) ps buffered after the pin"
}

guard_partition_pins
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_report congestion.rpt] -allow_congestion
estimate_parasitics -global_routing
buffer_partition_outputs
repair_timing -setup -setup_margin $plan(setup_margin)
if {!$plan(hold_split)} {
  repair_timing -hold -hold_margin $plan(routed_estimate_hold_margin) -hold_missed_only
}
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_report congestion_after.rpt] -allow_congestion
estimate_parasitics -global_routing

report_clock_latency
report_area
report_stage_timing
save_stage
