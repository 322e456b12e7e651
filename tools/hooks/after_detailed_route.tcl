# the layout tool's own repair on extracted wires: hold and limits, routed and extracted again;
# -exact extracts every net, as the final report and sign-off do, with the vias' resistance
foreach {layer ohms} $::via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
# a stage that leaves hold to a stage of its own (flow/sc/hold.tcl) sets ::routed_skip_hold; that
# stage, at FF alone, sets ::routed_hold_only and repairs no limits (slew and edges are the SS
# session's: at FF alone the limit repair strung buffers on setup-critical nets, runs record g900-02)
set hold_skip [expr {[info exists ::routed_skip_hold] && $::routed_skip_hold ? {-skip_hold} : {}}]
if {[info exists ::routed_hold_only] && $::routed_hold_only} { lappend hold_skip -skip_design }
repair_routed_timing -hold_margin $::sc_hold_margin -hold_args {-hold_missed_only} {*}$hold_skip \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
