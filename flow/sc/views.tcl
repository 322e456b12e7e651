# views for the top: the abstract (LEF), or the timing model of one corner in a session of its own,
# from the constraints without their driving cells, which the model would count into every arc
source flow/sc/common.tcl

set view $::env(VIEW)
set view_dir [file dirname $stage_out]
set ::clock_tree_built 1
if {$view eq "lef"} {
  read_kit ss
  read_db $stage_in
  write_abstract_lef -bloat_occupied_layers $stage_out
  return
}
read_kit $view
read_db $stage_in
set text [read [open constraints/tceq_sc.func.sdc]]
set bare [join [lsearch -all -inline -not [split $text \n] {set_driving_cell *}] \n]
set sdc [file join $view_dir tceq_sc.views.sdc]
set out [open $sdc w]
puts $out $bare
close $out
read_sdc $sdc
set_wire_values
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name tceq_sc_$view -cell_name tceq_sc $stage_out
