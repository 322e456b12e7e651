# fill: filler cells in the rows' gaps, supplies joined again
source flow/top/settings.tcl
source flow/top/plan.tcl

set ::clock_tree_built 1
load_stage ss
# fill cells of both thresholds: a gap between SLVT cells takes an SLVT filler (DPL-0050)
filler_placement [concat $plan(fillers) {FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}]
global_connect
check_placement -verbose
save_stage
