# parasitics of one level's routed DEF, as the flow extracts them: the platform's RC rules and the
# vias' resistance from its RC file
# env: EXTRACT_DEF, EXTRACT_SPEF, EXTRACT_LEFS (macros' and partitions' abstracts)
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

# via resistances of the platform's RC file, in ohms: the technology LEF gives the extractor none
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRACT_LEFS)] { read_lef $lef }
read_def $def
# layer resistances as the flow's database holds them: the platform's RC file
source $::env(RC_TCL)
foreach {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "extract: [file tail $def] to $spef"
