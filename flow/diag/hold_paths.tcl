# worst hold path into each buffered endpoint of a final database, in a one-corner timing session
# of the router: slack, the launch and capture clock pins, where their clock paths part, the
# latency of each below that point and the derate pessimism that the hold check carries for it.
# Environment: DIAG_LEVEL (tceq_sc or tceq_top), DIAG_CORNER (FF, SS), DIAG_DB, DIAG_SDC,
# DIAG_SPEF, DIAG_ENDS (the census's endpoint list), DIAG_OUT (one row an endpoint);
# DIAG_SC_VIEWS (the partition's views, for the top). Kit: TECH_LEF, CELL_LEFS, LIBS_<CORNER>,
# PLATFORM_DIR (tools/tools.mk).

# SRAM macros of the kit (the top's settings, macro_lefs and macro_libs); the tap store's by
# TOP_STORE_MASTER (default release 1.4's)
set sram_masters [list fakeregfile_64x64 [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}]]

foreach key {DIAG_LEVEL DIAG_CORNER DIAG_DB DIAG_SDC DIAG_SPEF DIAG_ENDS DIAG_OUT TECH_LEF CELL_LEFS PLATFORM_DIR} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "hold_paths: $key is not set"
    exit 1
  }
}
set level $::env(DIAG_LEVEL)
set corner [string toupper $::env(DIAG_CORNER)]
foreach file [list $::env(DIAG_DB) $::env(DIAG_SDC) $::env(DIAG_SPEF) $::env(DIAG_ENDS)] {
  if {![file exists $file]} {
    puts "hold_paths: no file $file"
    exit 1
  }
}

proc read_views {} {
  global level corner sram_masters
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  set libs $::env(LIBS_$corner)
  if {$level eq "tceq_top"} {
    foreach master $sram_masters {
      read_lef $::env(PLATFORM_DIR)/lef/$master.lef
      lappend libs $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
    }
    set views $::env(DIAG_SC_VIEWS)
    read_lef $views/tceq_sc.lef
    lappend libs $views/tceq_sc_[string tolower $corner].lib
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      puts "hold_paths: no Liberty $lib"
      exit 1
    }
    read_liberty $lib
  }
}

read_views
read_db $::env(DIAG_DB)
# the tree is built: the SDC's helpers count from propagated arrivals
set ::clock_tree_built 1
read_sdc $::env(DIAG_SDC)
# scan_en is freed as in the flow's repair, so the shift paths into SI pins are timed
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(DIAG_SPEF)

# the clock path of one path: its pins from the clock pin to the clock's source
proc clock_chain {pins from} {
  return [lrange $pins $from end]
}

# first pin of chain a that chain b holds (both listed from their clock pin up to the source)
proc common_pin {a b} {
  set names [dict create]
  foreach pin $b {
    dict set names [get_full_name $pin] 1
  }
  foreach pin $a {
    if {[dict exists $names [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

proc rise_arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

set rows {}
set missing 0
set list [open $::env(DIAG_ENDS)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] class inst pinname buffers
  if {$inst eq "port"} {
    set pin [get_ports -quiet $pinname]
  } else {
    set pin [sta::find_pin "$inst/$pinname"]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    puts "hold_paths: no pin $inst/$pinname"
    incr missing
    continue
  }
  # registers, SRAMs and ports end paths; a chain of class other feeds logic, timed through it
  if {$class ne "other"} {
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  }
  if {![llength $paths]} {
    lappend rows [list $class "$inst/$pinname" $buffers unconstrained - - - - - - - - -]
    continue
  }
  set end [lindex $paths 0]
  set slack [get_property $end slack]
  set data [$end path]
  set pins [$data pins]
  set start [get_property $end startpoint]
  # the launch clock pin follows the start point in the data path's pins, when a register launches
  set index [lsearch -exact [lmap one $pins {get_full_name $one}] [get_full_name $start]]
  set launch_chain {}
  if {$index >= 0 && $index + 1 < [llength $pins]} {
    set launch_chain [clock_chain $pins [expr {$index + 1}]]
  }
  set target [$end target_clk_path]
  set capture_chain {}
  if {$target ne "NULL" && $target ne ""} {
    set capture_chain [$target pins]
  }
  set crpr [sta::time_sta_ui [$end check_crpr]]
  if {![llength $launch_chain] || ![llength $capture_chain]} {
    lappend rows [list $class [get_full_name [get_property $end endpoint]] $buffers $slack [get_full_name $start] - - - - - - - $crpr]
    continue
  }
  set launch_pin [lindex $launch_chain 0]
  set capture_pin [lindex $capture_chain 0]
  set common [common_pin $launch_chain $capture_chain]
  if {$common eq ""} {
    puts "hold_paths: clock paths of [get_full_name $launch_pin] and [get_full_name $capture_pin] share no pin"
    exit 1
  }
  # derated latencies below the common pin: the launch early, the capture late
  set launch_early [expr {[rise_arrival $launch_pin min] - [rise_arrival $common min]}]
  set capture_late [expr {[rise_arrival $capture_pin max] - [rise_arrival $common max]}]
  lappend rows [list $class [get_full_name [get_property $end endpoint]] $buffers $slack \
    [get_full_name $launch_pin] [get_full_name $capture_pin] [get_full_name $common] \
    $launch_early $capture_late $launch_pin $capture_pin $common $crpr]
}
close $list
if {$missing} {
  puts "hold_paths: $missing endpoints not found"
  exit 1
}

# nominal latencies: the same pins with the SDC's derates taken off
unset_timing_derate
set out [open $::env(DIAG_OUT) w]
puts $out [join {class endpoint buffers slack_ps launch_clock_pin capture_clock_pin common_pin launch_nominal_ps capture_nominal_ps launch_early_ps capture_late_ps derate_pessimism_ps crpr_ps} \t]
foreach row $rows {
  lassign $row class endpoint buffers slack launch capture common launch_early capture_late launch_pin capture_pin common_pin crpr
  if {$common eq "-" || $launch_pin eq "-"} {
    puts $out [join [list $class $endpoint $buffers $slack $launch - - - - - - - $crpr] \t]
    continue
  }
  set launch_nominal [expr {[rise_arrival $launch_pin min] - [rise_arrival $common_pin min]}]
  set capture_nominal [expr {[rise_arrival $capture_pin max] - [rise_arrival $common_pin max]}]
  set pessimism [expr {($capture_late - $capture_nominal) + ($launch_nominal - $launch_early)}]
  puts $out [join [list $class $endpoint $buffers [format %.2f $slack] $launch $capture $common \
    [format %.2f $launch_nominal] [format %.2f $capture_nominal] [format %.2f $launch_early] \
    [format %.2f $capture_late] [format %.2f $pessimism] [format %.2f $crpr]] \t]
}
close $out
puts "hold_paths: $level $corner: [llength $rows] endpoints"
