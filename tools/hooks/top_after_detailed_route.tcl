# the layout tool's own repair on extracted wires for the top: hold and limits, routed and extracted again
repair_routed_timing -hold_margin $::plan(hold_margin) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
