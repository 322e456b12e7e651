# clock tree: from the clk_dsp pin to every register, clock gates included, in the fastest threshold
source flow/sc/common.tcl

load_stage ss
tool_hook before_clock_tree

# each clock gate moves to the middle of the pins that its gated clock drives, and takes one LVT size
# that the tree builder keeps: sized by the builder, 58 of 102 became ICGx8DC (6.2 fF on the clock
# against 2.3 fF), at 0.80 mW for the gates (runs record rec-01); ICGx2 then took 1.68 mW of
# buffers behind the gates and 504 hold buffers, ICGx4 434 (runs record exp-01)
proc gates_to_loads {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($x / $count - [$master getWidth] / 2)}] [expr {int($y / $count - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster $::sc_clock_gate_master]
    $inst setDoNotTouch 1
    incr moved
  }
  detailed_placement
  puts "clock_tree: $moved clock gates moved to the middle of their loads, all $::sc_clock_gate_master"
}
gates_to_loads

# skew bound: gated and free sinks within 70 ps; the builder spends skew on timing unless bounded
clock_tree_synthesis -buf_list $sc_clock_buffers -root_buf $sc_clock_root_buffer \
  -max_skew $sc_clock_skew_max
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 1 > [stage_report clocks.rpt]
report_clock_skew -digits 1 >> [stage_report clocks.rpt]
report_clock_skew -hold -digits 1 >> [stage_report clocks.rpt]
report_area
report_stage_timing
save_stage
