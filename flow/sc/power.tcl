# power: taps, then the grid of M1 and M2 rails, an M4 and M5 ring and M5 straps, which are the supply pins
source flow/sc/common.tcl

load_stage ss

tapcell -distance $sc_tap_distance -tapcell_master $sc_tap_cell -endcap_master $sc_tap_cell

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $sc_supply_pin_layer
add_pdn_ring -grid core -layers {M5 M4} -widths [list $sc_strap_width $sc_strap_width] \
  -spacings [list $sc_strap_spacing] -core_offsets {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $sc_strap_width -spacing $sc_strap_spacing \
  -pitch $sc_strap_pitch -offset $sc_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
pdngen

foreach net {VDD VSS} { check_power_grid -net $net }
report_area
save_stage
