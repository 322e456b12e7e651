# clock-pin power of registers and SRAMs, and the cells of the clock network, at one level, in a
# power session of the router on the same inputs as sign-off's power check: its libraries, the
# final database, the TT parasitics, its port loads and its workload activity (the files that
# sign-off's power folder names). Two passes: every instance's power as annotated, then with the
# clock pins of registers and SRAMs at no activity; the difference is those pins' internal power.
# Environment: DIAG_POWER (sign-off's power folder of the level), DIAG_DB (the level's final
# database of the flow), DIAG_OUT (the table).
# The table: instance, cell, kind (clock cell, register, SRAM, other), power as annotated (W),
# power of its clock pins (W). Sign-off's own instances.tsv stays the source of every group's
# figure; this session splits the clock pins out and names the clock network.

# clock pins of registers and of the kit's SRAMs (their Liberty); the tap store's master by
# TOP_STORE_MASTER (default release 1.4's)
set register_pattern {^(DFF|SDF|DHL|DLL|ICG)}
set register_clock_pin CLK
set sram_clock_pins [dict create fakeregfile_64x64 {rclk wclk} [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}] {clk}]

foreach key {DIAG_POWER DIAG_DB DIAG_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "clock_pins: $key is not set"
    exit 1
  }
}
set here $::env(DIAG_POWER)
set script [file join $here power.tcl]
if {![file exists $script]} {
  puts "clock_pins: no $script"
  exit 1
}
# the inputs that sign-off's power session names
set text [read [set file [open $script]]]
close $file
foreach name {libs spef annotate} {
  if {![regexp "set ::so::$name (\[^\n\]*)" $text -> value]} {
    puts "clock_pins: sign-off's power script names no $name"
    exit 1
  }
  set input($name) [expr {$name eq "libs" ? [subst $value] : [lindex [subst $value] 0]}]
}
foreach lib $input(libs) {
  if {![file exists $lib]} {
    puts "clock_pins: no Liberty $lib"
    exit 1
  }
  read_liberty $lib
}
# sign-off's own database is of another schema; the flow's final database is the same layout
read_db $::env(DIAG_DB)
read_spef $input(spef)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $here ports.sdc]
namespace eval ::so {}
# the activity file calls sign-off's own setters with transitions a second; the router's command
# takes transitions a time unit (ns, set above)
set seconds_per_unit 1e-9
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * $::seconds_per_unit}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * $::seconds_per_unit}] -duty $duty
}
source $input(annotate)

proc kind_of {cell} {
  if {[dict exists $::sram_clock_pins $cell]} {
    return SRAM
  }
  if {[regexp $::register_pattern $cell]} {
    return register
  }
  return other
}

# cells of the clock network: from the clock ports (the SDC's create_clock ports) forward through
# every buffer, inverter and clock gate whose input sits on a clock net, up to the clock pins
set clock_ports {clk_dsp hclk}
set tree_pattern {^(BUF|INV|ICG|HB|CKINV)}
set clock_cells [dict create]
set block [ord::get_db_block]
set todo {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend todo [$bterm getNet]
  }
}
if {![llength $todo]} {
  puts "clock_pins: no clock port of $clock_ports"
  exit 1
}
set seen [dict create]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $tree_pattern $master]} {
      continue
    }
    # a clock gate passes the clock from its CLK pin only
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set clock_cells [string map {\\ {}} [$inst getName]] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend todo [$out getNet]
      }
    }
  }
}

# first pass: power as annotated; the clock pins that the second pass silences
set rows {}
set silenced {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  set kind [kind_of $cell]
  if {[dict exists $clock_cells [string map {\\ {}} $name]]} {
    set kind "clock cell"
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  lappend rows [list $inst $name $cell $kind $power]
  set pins {}
  if {$kind eq "register"} {
    set pins [list $register_clock_pin]
  } elseif {$kind eq "SRAM"} {
    set pins [dict get $sram_clock_pins $cell]
  }
  foreach pin $pins {
    set object [get_pins -quiet -of_objects $inst -filter "name == $pin"]
    if {![llength $object]} {
      puts "clock_pins: $name has no pin $pin"
      exit 1
    }
    lappend silenced $object
  }
}
foreach pin $silenced {
  set_power_activity -pins $pin -density 0 -duty 0
}
set out [open $::env(DIAG_OUT) w]
puts $out [join {instance cell kind power_w clock_pin_w} \t]
foreach row $rows {
  lassign $row inst name cell kind power
  set quiet [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  puts $out [join [list [string map {\\ {}} $name] $cell $kind $power [expr {$power - $quiet}]] \t]
}
close $out
puts "clock_pins: [llength $rows] instances, [dict size $clock_cells] clock cells, [llength $silenced] clock pins"
