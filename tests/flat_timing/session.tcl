# one flat timing session, one mode and one corner, as sign-off times each level: both levels' netlists,
# the partition's parasitics on every copy, the level's constraints, clocks propagated
# env: FLAT_LEVEL (top or partition), FLAT_MODE (func or shift), FLAT_CORNER (ss or ff),
#      FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SC_NETLIST, FLAT_SC_SPEF, FLAT_OUT (figures file),
#      TOP_STORE_MASTER (the tap store's master, default release 1.4's)
# kit: TECH_LEF, CELL_LEFS, LIBS_SS, LIBS_FF, PLATFORM_DIR as the flow's make files export them

set ::clock_tree_built 1
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# partition copies: floorplan, placement
set partitions {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7}
# the top's SRAMs, one typical view each: floorplan, sizes; the tap store's master by its variable
set store_master [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}]
set sram_masters [list fakeregfile_64x64 $store_master]

proc read_kit {corner} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
  if {$::level ne "top"} return
  foreach master $::sram_masters {
    read_lef $::env(PLATFORM_DIR)/lef/$master.lef
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
  }
}

# every driven net must carry the extracted wires, or the slack is that of a layout without them;
# an output that drives nothing (a full adder's unused carry, an SRAM's unread bit) has no wires
proc require_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "flat: parasitic annotation report not understood"
  }
  set missing {}
  foreach name [regexp -all -inline -line {^ (\S+)$} $text] {
    set name [string trim $name]
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} { lappend missing $name }
  }
  puts "flat: $listed unannotated drivers, [llength $missing] of them with loads"
  if {[llength $missing]} { error "flat: [llength $missing] driven nets have no parasitics, such as [lrange $missing 0 2]" }
}

proc read_design {} {
  read_verilog $::env(FLAT_SC_NETLIST)
  if {$::level eq "top"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design -hier tceq_top
    read_spef $::env(FLAT_TOP_SPEF)
    foreach copy $::partitions { read_spef -path $copy $::env(FLAT_SC_SPEF) }
  } else {
    link_design tceq_sc
    read_spef $::env(FLAT_SC_SPEF)
  }
  require_annotation
}

# the partition's set commands (periods, shares, gate pin) by name, from its committed constraints
proc partition_constants {} {
  set file [open constraints/tceq_sc.func.sdc]
  set text [read $file]
  close $file
  set values [dict create]
  foreach {-> name value} [regexp -all -inline -line {^set (\w+) (\S+)$} $text] {
    dict set values $name $value
  }
  # setup uncertainty no less than at the constraints' own period; a speed grade's core period, as
  # the constraints take it from the environment
  dict set values half_setup_least [expr {[dict get $values setup_share] * [dict get $values half_period]}]
  if {[info exists ::env(TCEQ_DSP_PERIOD_PS)]} {
    dict set values dsp_period $::env(TCEQ_DSP_PERIOD_PS)
    dict set values half_period [expr {2 * $::env(TCEQ_DSP_PERIOD_PS)}]
  }
  return $values
}

# each partition's divide-by-2 gate makes its own clk_half, as the partition's constraints create it;
# the top's constraints see the partition as a block and create none. Crossings from and to hclk get
# the bound the top's constraints give the clk_dsp family.
proc partition_clocks {} {
  set sc [partition_constants]
  set half_period [dict get $sc half_period]
  foreach copy $::partitions {
    set name clk_half_[string range $copy 2 end]
    create_generated_clock -name $name -source [get_ports clk_dsp] -edges {1 2 5} \
      [get_pins $copy/[dict get $sc half_gate_pin]]
    set_clock_uncertainty -setup [expr {max([dict get $sc setup_share] * $half_period, [dict get $sc half_setup_least])}] [get_clocks $name]
    set_clock_uncertainty -hold [dict get $sc hold_uncertainty] [get_clocks $name]
    set_max_delay -ignore_clock_latency [dict get $sc dsp_period] -from [get_clocks hclk] -to [get_clocks $name]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks $name]
    set_max_delay -ignore_clock_latency [dict get $sc dsp_period] -from [get_clocks $name] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks $name] -to [get_clocks hclk]
  }
  set_propagated_clock [all_clocks]
}

# the top's constraints in two parts: clocks and derates, then the partitions' clocks, then the port
# budgets, so that the mean clock arrival that the budgets count from sees each partition's clk_half
# registers on their own clock
proc read_top_constraints {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set cut [string first "source /opt/signoff/sdc.tcl" $text]
  if {$cut < 0} { error "flat: $file sources no port budget helper, where the partition clocks would go" }
  set parts [list head [string range $text 0 $cut-1] tail [string range $text $cut end]]
  foreach {name part} $parts {
    set path [file rootname $::env(FLAT_OUT)].$name.sdc
    set channel [open $path w]
    puts $channel $part
    close $channel
    read_sdc $path
    if {$name eq "head" && $::mode eq "func"} { partition_clocks }
  }
}

proc read_mode {} {
  if {$::level eq "top"} {
    read_top_constraints constraints/tceq_top.$::mode.sdc
  } else {
    read_sdc constraints/tceq_sc.$::mode.sdc
  }
  set_propagated_clock [all_clocks]
}

proc load_session {} {
  read_kit $::corner
  read_design
  read_mode
}

# figures: one line each, name value unit, then what it was read from
proc figure_file {} {
  set out [open $::env(FLAT_OUT) w]
  puts $out "# level $::level mode $::mode corner $::corner top [file tail $::env(FLAT_TOP_NETLIST)] partition [file tail $::env(FLAT_SC_NETLIST)]"
  return $out
}

proc ps {value} { format %.1f [sta::time_sta_ui $value] }

# spare flops (spare_*, flow/eco/spares.tcl): their clock pin is tied low and no clock reaches it
proc is_spare_clock_pin {pin} {
  return [expr {[string match spare_* [lindex [split [get_full_name [$pin instance]] /] end]] && ![llength [get_property $pin clocks]]}]
}

# register clock pins, macros and spare flops left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [is_spare_clock_pin $pin]} continue
    lappend pins $pin
  }
  return $pins
}

# clock pins of spare flops, counted apart
proc spare_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[is_spare_clock_pin $pin]} { lappend pins $pin }
  }
  return $pins
}

# register clock pins that no clock reaches, which leave their paths untimed
proc unclocked_pins {} {
  set missing {}
  foreach pin [register_clock_pins] {
    if {![llength [get_property $pin clocks]]} { lappend missing [get_full_name $pin] }
  }
  return $missing
}

# the clock domain of a register: the divider gate its clock passes, else the root clock
proc pin_domain {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} { return none }
  foreach point [$path pins] {
    set name [get_full_name $point]
    if {[string match *u_divider_gate.u_cell/GCLK $name] || [string match *u_half_gate.u_cell/GCLK $name]} {
      return clk_half
    }
    if {[string match *u_qtr_gate.u_cell/GCLK $name]} { return clk_qtr }
  }
  return [get_full_name [lindex [get_property $pin clocks] 0]]
}

# register instances: {instance {domain late early}}, the clock pin's rising arrival at the corner,
# late and early with the constraints' derates
proc register_arrivals {} {
  set found [dict create]
  foreach pin [register_clock_pins] {
    dict set found [get_full_name [$pin instance]] [list [pin_domain $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $found
}

# the worst path of every endpoint that a register launches and a register captures:
# {launch capture slack_ps crpr_ps}, launch and capture as instance names
proc register_paths {side arrivals} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [[$path startpoint] instance]
    set end [[$path pin] instance]
    if {$start eq "NULL" || $end eq "NULL"} continue
    set start [get_full_name $start]
    set end [get_full_name $end]
    if {![dict exists $arrivals $start] || ![dict exists $arrivals $end]} continue
    lappend found [list $start $end [ps [$path slack]] [ps [$path check_crpr]]]
  }
  return $found
}

# clock skew of a register pair in ps, capture minus launch: for setup the early capture against the late
# launch, for hold the late capture against the early launch; crpr as the check adds it to the required
# time (positive for setup, negative for hold)
proc pair_skew {arrivals launch capture side crpr} {
  lassign [dict get $arrivals $launch] -> launch_late launch_early
  lassign [dict get $arrivals $capture] -> capture_late capture_early
  if {$side eq "max"} {
    return [expr {$capture_early + $crpr - $launch_late}]
  }
  return [expr {$capture_late + $crpr - $launch_early}]
}
