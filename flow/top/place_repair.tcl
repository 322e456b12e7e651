# timing-driven global placement from the stitched places, then design and setup repair and legal places
source flow/top/settings.tcl
source flow/top/plan.tcl
source flow/top/ties.tcl

load_stage ss
tool_hook before_place

global_placement -timing_driven -skip_initial_place -skip_io -density $plan(place_density)
# each tied pin first gets its own tie cell beside it (1,312 at the SRAMs), not buffers behind a
# shared one; then the SRAMs' tied pins share one tie cell a group of neighbours (flow/top/ties.tcl)
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation $plan(tie_separation) [get_lib_pins $tie]
}
share_ties $plan(tie_loads_max) $plan(tie_span_max)
# spare cells: tied clusters over the placeable area, outside the chains, legalized below
source flow/eco/spares.tcl
spare_insert spare $plan(spare_share) {}
spare_report spare
# a buffer at each port that switches, as sign-off asks (35 bus ports had none)
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $plan(setup_margin)
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_area
report_stage_timing
save_stage
