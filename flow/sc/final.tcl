# final outputs: DEF, netlist and GDS, then timing on extracted wires at SS and FF
source flow/sc/common.tcl

set ::clock_tree_built 1
read_kit {ss ff}
read_db $stage_in
set final_dir [file join [file dirname $stage_out] final]
file mkdir $final_dir
# the database and DEF come before extraction, which drops the router's patches
write_def [file join $final_dir final.def]
write_verilog [file join $final_dir final.v]
tool_hook write_gds
save_stage

# the constraints after extraction, as sign-off reads them: their reference pins follow the wires
extract_wires {ss ff}
read_constraints
report_clock_latency -digits 1 > [stage_report clocks.rpt]
report_clock_skew -digits 1 >> [stage_report clocks.rpt]
report_clock_skew -hold -digits 1 >> [stage_report clocks.rpt]
report_stage_timing
