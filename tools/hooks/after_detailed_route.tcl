# the layout tool's own repair on extracted wires: hold and limits, routed and extracted again;
# -exact extracts every net, as the final report and sign-off do, with the vias' resistance
foreach {layer ohms} $::via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
repair_routed_timing -hold_margin $::sc_hold_margin -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
