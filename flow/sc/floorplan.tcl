# floorplan: outline from the scan-swapped cell area, pins on the spine edge
source flow/sc/common.tcl

read_kit ss
read_verilog $stage_in
link_design $sc_top
read_constraints

proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# cell area once every flop is its scan twin
proc scan_swapped_area {} {
  set area 0.0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $::sc_scan_map {
      if {[string match ${plain}_* $name]} {
        set master [$db findMaster [string map [list $plain $scan] $name]]
        break
      }
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# core: width and height from the area, the aspect and the utilization, or a fixed size (a speed
# grade keeps its release's outline: sc_core_size)
set cell_area [scan_swapped_area]
set core_area [expr {$cell_area / $sc_utilization}]
set core_width [snap [expr {sqrt($core_area / $sc_aspect)}] $sc_site_width]
set core_height [snap [expr {$core_area / $core_width}] $sc_row_height]
if {[llength $sc_core_size]} {
  lassign $sc_core_size core_width core_height
  puts "floorplan: core size fixed by the settings; at $sc_utilization it would be [format %.3f [expr {sqrt($core_area / $sc_aspect)}]] um wide"
}
set die_width [expr {$core_width + 2 * $sc_core_margin}]
set die_height [expr {$core_height + 2 * $sc_core_margin}]
puts "floorplan: scan-swapped cell area [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $sc_core_margin $sc_core_margin [expr {$sc_core_margin + $core_width}] [expr {$sc_core_margin + $core_height}]] \
  -site $sc_site
source $::env(TRACKS_TCL)
set_routing_layers -signal $sc_signal_layers -clock $sc_clock_layers

# pins: groups in order along the south edge, on M5 tracks that miss the supply straps
proc strap_free {x} {
  set half [expr {$::sc_strap_width / 2 + $::sc_strap_spacing + $::sc_pin_width / 2}]
  set first [expr {$::sc_core_margin + $::sc_strap_offset}]
  if {$x < $first - $half} { return 1 }
  set phase [expr {fmod($x - $first, $::sc_strap_pitch)}]
  expr {$phase > $half && $phase < $::sc_strap_pitch - $half}
}

proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] { lappend bits [get_full_name $port] }
  lsort -dictionary $bits
}

set track_pitch 0.048
set track_offset 0.012
set pins {}
foreach group $sc_pin_groups {
  set members {}
  foreach pattern $group { lappend members {*}[port_bits $pattern] }
  lappend pins $members
}
set slots 0
foreach group $pins { incr slots [expr {[llength $group] * $sc_pin_pitch_tracks}] }
incr slots [expr {([llength $pins] - 1) * $sc_pin_group_gap_tracks}]
set x [expr {$die_width / 2 - $slots * $track_pitch / 2}]
if {$x < $sc_pin_corner_keepout} { error "floorplan: the pins do not fit the south edge between its keep-outs" }
set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch) * $track_pitch}]
set placed 0
foreach group $pins {
  foreach port $group {
    while {![strap_free $x]} { set x [expr {$x + $track_pitch}] }
    place_pin -pin_name $port -layer $sc_pin_layer -location [list $x [expr {$sc_pin_depth / 2}]] \
      -pin_size [list $sc_pin_width $sc_pin_depth] -force_to_die_boundary
    set x [expr {$x + $sc_pin_pitch_tracks * $track_pitch}]
    incr placed
  }
  set x [expr {$x + $sc_pin_group_gap_tracks * $track_pitch}]
}
if {$x > $die_width - $sc_pin_corner_keepout} { error "floorplan: the pins run into the east keep-out" }
set all_ports [llength [get_ports *]]
if {$placed != $all_ports} { error "floorplan: $placed of $all_ports ports placed; a port is missing from sc_pin_groups" }
puts "floorplan: $placed pins on the south edge from [format %.3f [expr {$die_width / 2 - $slots * $track_pitch / 2}]] to [format %.3f $x] um"

report_area
save_stage
