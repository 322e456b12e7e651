# clock tree: an M6/M7 trunk with a wide rule from the southwest pin along the west margin and the
# spine to its centre, a balanced tree from there, then the SRAM clock pins hung on the register tree
source flow/top/settings.tcl
source flow/top/plan.tcl

load_stage ss
set block [ord::get_db_block]

# clock wires: the trunk on M6 and M7, the leaves on M2 to M5 (estimated as M5, 19 ohm/um)
set_routing_layers -signal $plan(signal_layers) -clock $clock(trunk_layers)
set_wire_rc -clock -layer M5

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# a clock buffer of the fastest threshold, placed, with its input on one net and its output on another
proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# SRAM clock pins leave the tree while it is built; each SRAM keeps its pins' net and place
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [concat [master_insts fakeregfile_64x64] [master_insts fakeram7_64x256]] {
    set pins {}
    set net ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {wclk rclk clk} && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend pins $iterm
        $iterm disconnect
      }
    }
    lappend detached [list $inst $net $pins]
  }
  return $detached
}

# register clock pins on a net before the tree: where the SRAM's own buffer will join the tree
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the trunk: pin to a buffer at the spine's west end, then to two at its centre: one drives every
# sink but the dividers' clock gates, the other those gates, which move beside it so that the divided
# trees start where the undivided one does
proc build_trunk {} {
  global plan clock
  lassign [spine_box] x0 y0 x1 y1
  set port_net [[$::block findBTerm clk_dsp] getNet]
  set sinks [$port_net getITerms]
  set trunk [new_net clk_dsp_trunk]
  set spine [new_net clk_dsp_spine]
  set gates [new_net clk_dsp_gates]
  set west_x [expr {$plan(edge_margin) + 1.0}]
  set west_y [expr {$y0 + $plan(macro_halo) + 0.27}]
  # the centre buffers stand in the tap store's corridor, the spine's middle having no rows
  set store [tapstore]
  lassign [$store getLocation] store_x store_y
  set centre_x [expr {[to_um $store_x] - 2.0}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set gate_count 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect $gates
      $inst setLocation [um [expr {$centre_x - 1.0}]] [um [expr {$centre_y - 1.0 - 0.6 * $gate_count}]]
      incr gate_count
    } else {
      $iterm connect $spine
    }
  }
  clock_buffer clk_dsp_trunk_west $clock(trunk_buffer) $west_x $west_y $port_net $trunk
  clock_buffer clk_dsp_trunk_centre $clock(trunk_buffer) $centre_x $centre_y $trunk $spine
  clock_buffer clk_dsp_trunk_gates $clock(gate_buffer) $centre_x [expr {$centre_y - 1.0}] $trunk $gates
  # wide rule on the trunk
  create_ndr -name $clock(trunk_rule) -width {M1:M5 *1 M6 *2 M7 *2 M8:Pad *1} -spacing {M1:M5 *1 M6 *2 M7 *2 M8:Pad *1}
  foreach net [list $port_net $trunk] {
    assign_ndr -ndr $clock(trunk_rule) -net [$net getName]
  }
  puts "clock_tree: trunk from clk_dsp through ($west_x, $west_y) to ($centre_x, $centre_y) um, [llength $sinks] sinks, $gate_count divider gates"
  return $spine
}

# gate outputs of the dividers: their trees are built too
proc gated_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

# each SRAM gets a buffer beside its clock pins, fed from the tree some levels above the leaf buffer
# of its nearest register: an SRAM clocked a little before its registers needs fewer hold buffers
proc hang_sram_clocks {detached before} {
  global clock
  set count 0
  foreach entry $detached {
    lassign $entry inst net pins
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach iterm [dict get $before [$net getName]] {
      set ibox [$iterm getBBox]
      set d [expr {abs(([$ibox xMin] + [$ibox xMax]) / 2 - $px) + abs(([$ibox yMin] + [$ibox yMax]) / 2 - $py)}]
      if {$d < $best} {
        set best $d
        set nearest $iterm
      }
    }
    set feed [$nearest getNet]
    for {set level 0} {$level < $clock(sram_levels_up)} {incr level} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set output [new_net [$inst getName]_clock]
    foreach pin $pins {
      $pin connect $output
    }
    set side [expr {[$inst getOrient] eq "R0" ? -1.5 : 1.5}]
    clock_buffer [$inst getName]_clock_buffer $clock(sram_buffer) [expr {[to_um $px] + $side}] [to_um $py] $feed $output
    incr count
  }
  puts "clock_tree: $count SRAMs hung on the register tree"
}

set detached [detach_sram_clocks]
set before [dict create]
foreach entry $detached {
  set net [lindex $entry 1]
  if {$net ne "" && ![dict exists $before [$net getName]]} {
    dict set before [$net getName] [register_pins $net]
  }
}
set spine [build_trunk]
set bus_net [[$block findBTerm hclk] getNet]
set nets [concat [list [$spine getName] [$bus_net getName]] [lmap net [gated_nets] { $net getName }]]
set_cts_config -buf_list $clock(buffers) -root_buf $clock(root_buffer)
clock_tree_synthesis -clk_nets $nets -max_skew $clock(max_skew) -apply_ndr none
hang_sram_clocks $detached $before
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_area
report_stage_timing
save_stage
