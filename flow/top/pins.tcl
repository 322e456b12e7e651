# ports: samples west, decisions east, bus, resets, scan and hclk south, clk_dsp at the southwest corner
source flow/top/settings.tcl
source flow/top/plan.tcl

load_stage ss

# signal layers of the top end at M7; pins sit on the upper pair of each direction
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M7}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_property $port name]
    }
  }
  return $names
}

proc edge_names {} {
  set west [port_names {rx_* div_align}]
  set east [port_names {dec_*}]
  set south [port_names {ahb_* hclk rst_n hresetn scan_*}]
  return [list $west $east $south]
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
lassign [edge_names] west east south

# a speed grade keeps its release's pins (plan(pins_table)): each signal pin's shapes from the release's
# pin and outline table (grade/frozen_table.py), placed or fixed as the table has it (orientation N);
# supply pins come from the grid stage
proc place_pins_from_table {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set placed 0
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "pin"} { continue }
    if {[llength $words] < 15 || ([llength $words] - 10) % 5 != 0} { error "pins: line of $file not read: $line" }
    lassign $words key name net kind direction use status x y orient
    if {$kind eq "special"} { continue }
    if {$orient ne "N"} { error "pins: $name in $file is placed $orient; only N is read" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $file is no port of the netlist" }
    set bpin [odb::dbBPin_create $bterm]
    foreach {layer x0 y0 x1 y1} [lrange $words 10 end] {
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr placed
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$placed != $ports} { error "pins: $file places $placed of the netlist's $ports signal ports" }
  puts "pins: $placed signal pins placed from $file"
}

if {[info exists plan(pins_table)] && $plan(pins_table) ne ""} {
  place_pins_from_table $plan(pins_table)
} else {
  # clock pin in the west margin, so that its trunk runs north beside u_sc4
  place_pin -pin_name clk_dsp -layer M7 -location [list [expr {$plan(edge_margin) / 2}] 0] -force_to_die_boundary

  set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $spine_y0 $spine_y1]
  set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $spine_y0 $spine_y1]
  set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr {2 * $plan(edge_margin)}] [expr {$die_x1 - $plan(edge_margin)}]]
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $plan(edge_margin)
}

puts "pins: [llength $west] west, [llength $east] east, [llength $south] south and clk_dsp"
save_stage
