# fill: filler cells in the rows' gaps, supplies joined again
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage ss
filler_placement $plan(fillers)
global_connect
check_placement -verbose
save_stage
