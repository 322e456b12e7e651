# views of the top for chip integration: the abstract (LEF), or the timing model of one corner in a
# session of its own, from the constraints without their driving cells, which the model would count
# into every arc
source flow/top/settings.tcl
source flow/top/plan.tcl

set view $::env(VIEW)
set ::clock_tree_built 1

proc write_abstract {} {
  read_views ss
  read_db $::stage_in
  write_abstract_lef -bloat_occupied_layers $::stage_out
}

proc bare_constraints {corner} {
  set in [open $::env(TOP_SDC)]
  set text [read $in]
  close $in
  set bare [join [lsearch -all -inline -not [split $text \n] {set_driving_cell *}] \n]
  set sdc [file join [file dirname $::stage_out] tceq_top.$corner.sdc]
  set out [open $sdc w]
  puts $out $bare
  close $out
  return $sdc
}

proc write_model {corner} {
  read_views $corner
  read_db $::stage_in
  foreach {layer ohms} $::route(via_ohms) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join [file dirname $::stage_out] tceq_top.spef]
  write_spef $spef
  read_spef $spef
  read_sdc [bare_constraints $corner]
  write_timing_model -library_name tceq_top_$corner -cell_name tceq_top $::stage_out
}

if {$view eq "lef"} { write_abstract } else { write_model $view }
