# clock tree: from the clk_dsp pin to every register, clock gates included, in the fastest threshold
source flow/sc/common.tcl

load_stage ss
tool_hook before_clock_tree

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
