# gatesyn script of one level: gatesyn tools/synth.tcl
# environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_LIBS, SYNTH_LEFS, SYNTH_THREADS,
# SYNTH_DONT_USE, SYNTH_RESETS, SYNTH_BLACKBOXES (macros with their liberty among SYNTH_LIBS)

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries: the first sets the units (ps, fF)
foreach lib [env_list SYNTH_LIBS] { read_liberty $lib }
foreach lef [env_list SYNTH_LEFS] { read_lef $lef }
set_dont_use [env_list SYNTH_DONT_USE]
set_thread_count $::env(SYNTH_THREADS)

# tie cells of the first threshold
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers: each keeps its name and the polarity of the rtl, for the rtl check and eqcheck
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set resets [env_list SYNTH_RESETS]
if {[llength $resets]} { set_reset_inputs $resets }

foreach box [env_list SYNTH_BLACKBOXES] { read_rtl -blackbox $box }
read_rtl -top $top [env_list SYNTH_FILES]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
write_netlist $out/synth.v
