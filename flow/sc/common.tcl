# procedures that the stage scripts of tceq_sc share
source flow/settings/tceq_sc.tcl
source tools/hooks.tcl

set stage_out $::env(STAGE_OUT)
set stage_in $::env(STAGE_IN)
set stage_name [file rootname [file tail $stage_out]]
set report_dir [file join [file dirname $stage_out] reports]
file mkdir $report_dir

proc stage_report {suffix} {
  return [file join $::report_dir $::stage_name.$suffix]
}

# kit: slow corner alone, or slow and fast for hold
proc read_kit {corners} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  if {[llength $corners] == 1} {
    foreach lib $::env(LIBS_[string toupper $corners]) { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
  }
}

# the functional constraints; scan_en stays free so that shift paths get hold repair
proc read_constraints {} {
  set sdc constraints/tceq_sc.func.sdc
  if {[info exists ::env(SC_FUNC_SDC)]} { set sdc $::env(SC_FUNC_SDC) }
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_wire_values
  tool_hook after_constraints
}

proc set_wire_values {} {
  source $::env(RC_TCL)
  # clock wires run on M4 and M5, whose 19 ohm/um the platform's 51 overstates
  set_wire_rc -clock -layer M5
}

# via resistances of the platform's RC file, in ohms: the technology LEF gives the extractor none
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8}

# extracted wires for every corner loaded, read back as sign-off reads them
proc extract_wires {corners} {
  foreach {layer ohms} $::via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::stage_out].spef
  write_spef $spef
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners { read_spef -corner $corner $spef }
  }
}

# the corners of a repair stage's session: SS alone where hold has stages of its own
proc repair_corners {} {
  if {$::sc_hold_split} { return ss }
  return {ss ff}
}

proc load_stage {corners} {
  read_kit $corners
  read_db $::stage_in
  read_constraints
}

proc save_stage {} {
  write_db $::stage_out
  write_def [file rootname $::stage_out].def
  write_verilog [file rootname $::stage_out].v
}

# worst slack per clock and the worst paths, as the runs record reads them
proc report_stage_timing {} {
  set file [stage_report timing.rpt]
  report_checks -path_delay max -group_path_count 1 -format end > $file
  report_checks -path_delay min -group_path_count 1 -format end >> $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [stage_report paths.rpt]
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> [stage_report paths.rpt]
  foreach clock {clk_dsp clk_half} {
    puts "stage $::stage_name: $clock worst setup slack [format %.1f [worst_clock_slack $clock max]] ps"
  }
  puts "stage $::stage_name: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts "stage $::stage_name: total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

proc worst_clock_slack {clock side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  if {![llength $paths]} { return 0 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc report_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr count
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts "stage $::stage_name: $count cells, cell area [format %.1f $area] um2, core [format %.1f $core_area] um2, utilization [format %.1f [expr {100.0 * $area / $core_area}]]%"
}
