# timing-driven global placement from the stitched places, then design and setup repair and legal places
source flow/sc/common.tcl

load_stage ss
tool_hook before_place

global_placement -timing_driven -skip_initial_place -density $sc_place_density
# spare cells: tied clusters over the placeable area, outside the chains, legalized below
source flow/eco/spares.tcl
spare_insert spare $sc_spare_share {}
spare_report spare
# a buffer at each port, as sign-off asks of every port that switches
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $sc_setup_margin
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_area
report_stage_timing
save_stage
