# clock insertion inside the partition: from its clk_dsp pin to its own clk_dsp registers, late at
# SS with its derates, on the extraction that its timing views come from. The top's clock tree
# counts the chip's mean register arrival from it; the timing views give only the earliest and
# the latest register.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(TOP_SC_SDC)
read_spef $::env(TOP_SC_SPEF)
set_propagated_clock [all_clocks]

# registers of clk_dsp itself: those behind the divider gate are on clk_half
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_dsp] -filter "is_clock"] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
    continue
  }
  if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk_dsp"} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {!$count} {
  error "partition_clock: no register of clk_dsp"
}
set insertion [expr {$sum / $count}]
set out [open $::env(STAGE_OUT) w]
puts $out "set partition_clock(registers) $count"
puts $out [format "set partition_clock(insertion) %.1f" $insertion]
close $out
puts [format "partition_clock: %d registers of clk_dsp, mean insertion %.1f ps from the clock pin (SS, late)" $count $insertion]
