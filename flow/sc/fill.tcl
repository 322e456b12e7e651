# fill: decaps and fillers in every free site, joined to the supplies
source flow/sc/common.tcl

set ::clock_tree_built 1
load_stage ss
filler_placement $sc_fill_cells
global_connect
check_placement -verbose
report_area
save_stage
