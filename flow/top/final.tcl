# final outputs: the DEF and GDS that sign-off reads, and the netlist beside them
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage ss
set final_dir [file join [file dirname $stage_out] final]
file mkdir $final_dir
write_def [file join $final_dir final.def]
write_verilog [file join $final_dir final.v]
# the GDS: cells and macros streamed from their libraries, partitions from their own layout
set ::gds_out [file join $final_dir final.gds]
tool_hook top_write_gds
save_stage
