# first global placement, by wire length, which gives the scan flops their places for stitching
source flow/top/settings.tcl
source flow/top/plan.tcl

load_stage ss
global_placement -density $plan(place_density) -skip_io
report_area
save_stage
