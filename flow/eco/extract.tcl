# ECO stage: the wires of a level's routed database, extracted in a session of its own as the final
# stage extracts them (the platform's RC rules, the vias' resistance from its RC file), so that the
# stage's own database never holds extraction
# env: ECO_LEVEL (sc or top), ECO_DB, ECO_SPEF, and the level's own environment
set level $::env(ECO_LEVEL)
set ::env(STAGE_OUT) $::env(ECO_SPEF)
set ::env(STAGE_IN) $::env(ECO_DB)
if {$level eq "sc"} {
  source flow/sc/common.tcl
  read_kit ss
  set vias $::via_ohms
} else {
  source flow/top/settings.tcl
  read_views ss
  set vias $::route(via_ohms)
}
read_db $::env(ECO_DB)
source $::env(RC_TCL)
foreach {layer ohms} $vias { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "eco extract: [file tail $::env(ECO_DB)] to [file tail $::env(ECO_SPEF)]"
