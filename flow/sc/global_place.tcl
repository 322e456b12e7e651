# first global placement, by wire length, which gives the scan flops their places for stitching
source flow/sc/common.tcl

load_stage ss
global_placement -density $sc_place_density -skip_io
report_area
save_stage
