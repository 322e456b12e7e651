# hold misses at FF of one stage database, in a session of the flow's own set-up with the corners
# of HOLD_CORNERS loaded (ff, or ss ff): endpoints under 0 and under the placed repair's margin by
# capture clock, and the clock latency at FF of each clock's registers. Shows what the flow's hold
# repair sees with both corners loaded against FF alone (design review K2).
# Environment: DIAG_LEVEL (tceq_sc or tceq_top), HOLD_CORNERS, STAGE_IN (the database), DIAG_OUT,
# and what a layout stage gets (tools/tools.mk; the top's TOP_* views).
set level $::env(DIAG_LEVEL)
set corners $::env(HOLD_CORNERS)
set diag_out $::env(DIAG_OUT)
if {$level eq "tceq_top"} {
  source flow/top/settings.tcl
  source flow/top/plan.tcl
  set margin $plan(placed_hold_margin)
} else {
  source flow/sc/common.tcl
  set margin $sc_placed_hold_margin
}
set ::clock_tree_built 1
load_stage $corners
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the FF corner's name in this session
proc ff_corner {} {
  if {[llength $::corners] == 1} { return [sta::cmd_corner] }
  return [sta::find_corner ff]
}

set out [open $diag_out w]
puts $out "# $level [file tail $::env(STAGE_IN)], corners loaded: $corners; hold at FF"
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 -corner [ff_corner]]
set misses [dict create]
foreach path $paths {
  set capture [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  dict incr misses "$capture under_0"
  if {![info exists worst] || $slack < $worst} { set worst $slack }
  if {$slack < $margin} { dict incr misses "$capture under_margin" }
}
puts $out "endpoints under 0 ps: [llength $paths], worst [expr {[info exists worst] ? $worst : "none"}] ps; under the margin: below $margin ps"
dict for {key count} $misses { puts $out "  $key $count" }
close $out
# the worst hold path at FF into each divided clock, its clock paths expanded
foreach name {clk_half clk_qtr} {
  if {[llength [get_clocks -quiet $name]]} {
    report_checks -path_delay min -corner [ff_corner] -to [get_clocks $name] -format full_clock_expanded \
      -digits 1 >> $diag_out
  }
}
