# views for the top: the abstract (LEF), or the timing model of one corner in a session of its own,
# from the constraints without their driving cells, which the model would count into every arc
source flow/sc/common.tcl

set view $::env(VIEW)
set ::clock_tree_built 1
proc write_abstract {} {
  read_kit ss
  read_db $::stage_in
  write_abstract_lef -bloat_occupied_layers $::stage_out
}

proc write_model {corner} {
  read_kit $corner
  read_db $::stage_in
  set text [read [open constraints/tceq_sc.func.sdc]]
  set bare [join [lsearch -all -inline -not [split $text \n] {set_driving_cell *}] \n]
  set sdc [file join [file dirname $::stage_out] tceq_sc.$corner.sdc]
  set out [open $sdc w]
  puts $out $bare
  close $out
  extract_wires $corner
  read_sdc $sdc
  write_timing_model -library_name tceq_sc_$corner -cell_name tceq_sc $::stage_out
}

if {$view eq "lef"} { write_abstract } else { write_model $view }
