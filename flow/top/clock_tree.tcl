# clock tree: an M6/M7 trunk with a wide rule from the southwest pin up the west margin to a buffer
# at the spine's west end, whose net roots a balanced tree along the spine for the registers, the
# sample input registers among them, and the partitions' clock pins; the dividers fed from a buffer
# of that tree; a branch for the SRAMs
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

# the trunk: pin to one buffer at the spine's west end, whose net is the root of the tree for the
# top's registers and the partitions' clock pins; that tree clocks the pins early by the partitions'
# own latency. A second buffer at the centre, for the dividers' clock gates (moved beside it), joins
# the tree once it is built, or the tree takes it for a sink. (A buffer at the centre ahead of the
# tree left the partition pins up to 224 ps late.)
proc build_trunk {} {
  global plan clock
  lassign [spine_box] x0 y0 x1 y1
  set port_net [[$::block findBTerm clk_dsp] getNet]
  set sinks [$port_net getITerms]
  set spine [new_net clk_dsp_spine]
  set gates [new_net clk_dsp_gates]
  set west_x [expr {$plan(edge_margin) + 1.0}]
  set west_y [expr {$y0 + $plan(pin_edge_clearance) + 0.27}]
  # the gates' buffer stands in the tap store's corridor, the spine's middle having no rows
  set centre_x [store_corridor_x]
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
  clock_buffer clk_dsp_trunk_west $clock(trunk_buffer) $west_x $west_y $port_net $spine
  clock_buffer clk_dsp_trunk_gates $clock(gate_buffer) $centre_x [expr {$centre_y - 1.0}] [new_net clk_dsp_gates_feed] $gates
  create_ndr -name $clock(trunk_rule) -width {M1:M5 *1 M6 *2 M7 *2 M8:Pad *1} -spacing {M1:M5 *1 M6 *2 M7 *2 M8:Pad *1}
  assign_ndr -ndr $clock(trunk_rule) -net [$port_net getName]
  puts "clock_tree: trunk from clk_dsp through ($west_x, $west_y), gates at ($centre_x, $centre_y) um, [llength $sinks] sinks, $gate_count divider gates"
  return $spine
}

# x of the tap store's corridor nearest the spine's centre: west of a lone store (its pins' side), or
# between the two macros of a pair of slices
proc store_corridor_x {} {
  global plan
  if {$plan(store_count) == 1} {
    lassign [[tapstore] getLocation] store_x store_y
    return [expr {[to_um $store_x] - 2.0}]
  }
  lassign [spine_box] x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  set best ""
  foreach {x_macro y_macro} [store_macros] {
    set x_box [$x_macro getBBox]
    set y_box [$y_macro getBBox]
    set corridor [expr {([to_um [$x_box xMax]] + [to_um [$y_box xMin]]) / 2}]
    if {$best eq "" || abs($corridor - $middle) < abs($best - $middle)} {
      set best $corridor
    }
  }
  return $best
}

# clock gates clocked by a gated clock (the tap store's behind clk_half); the dividers' gates take
# clk_dsp from its port
proc store_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# a buffer whose input waits on a placeholder net joins a net of the tree
proc join_tree {buffer net} {
  set input [[$::block findInst $buffer] findITerm A]
  set placeholder [$input getNet]
  $input disconnect
  if {$placeholder ne "NULL"} {
    odb::dbNet_destroy $placeholder
  }
  $input connect $net
}

# the output net of the spine tree's buffer at a depth below a net, nearest a point: depth 1 is a
# buffer that the net drives
proc tree_node_near {net depth x y} {
  set nets [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {![llength $next]} {
      error "clock_tree: the tree below [$net getName] ends above depth $depth"
    }
    set nets $next
  }
  set best ""
  set best_distance 1e18
  foreach current $nets {
    lassign [[[$current getFirstOutput] getInst] getLocation] node_x node_y
    set distance [expr {abs([to_um $node_x] - $x) + abs([to_um $node_y] - $y)}]
    if {$distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
  }
  puts [format "clock_tree: %s at depth %d, %.1f um from (%.1f, %.1f)" [$best getName] $depth $best_distance $x $y]
  return $best
}

# clock pins of a clock's own registers: no macro, no clock gate, none behind a divider gate
proc register_pins {clock_name} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock"] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    if {[get_full_name [lindex [get_property $pin clocks] 0]] eq $clock_name} {
      lappend pins $pin
    }
  }
  return $pins
}

# late arrival at SS, in ps, summed over clock pins
proc arrival_sum {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return $sum
}

proc mean_arrival {pins} {
  return [expr {[arrival_sum $pins] / max(1, [llength $pins])}]
}

# the top's clk_dsp registers on the balanced tree: those of a branch of its own left out
proc tree_pins {branch_pins} {
  set branch [dict create]
  foreach pin [sta_pins $branch_pins] {
    dict set branch [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [register_pins clk_dsp] {
    if {![dict exists $branch [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean late arrival of the chip's clk_dsp registers: the top's own and those of every partition
# copy, each counted at its clock pin's arrival plus the insertion measured inside the partition
proc chip_mean_arrival {} {
  global partition_clock
  set pins [register_pins clk_dsp]
  set sum [arrival_sum $pins]
  set count [llength $pins]
  foreach pin [get_pins -quiet u_sc*/clk_dsp] {
    set sum [expr {$sum + $partition_clock(registers) * ([get_property $pin arrival_max_rise] + $partition_clock(insertion))}]
    incr count $partition_clock(registers)
  }
  return [expr {$sum / $count}]
}

# delay cells right behind a divider gate, ahead of its tree, until its registers meet the top's
# undivided registers; each divided clock gets its own count, since the trees behind the gates
# differ. The SRAM branch joins the clk_half gate's output ahead of them, so that it leads.
proc balance_divided {reference_pins} {
  global clock
  foreach net [gated_nets] {
    set gate [[$net getFirstOutput] getInst]
    set clock_name [gate_clock $gate]
    set added 0
    while {$added < $clock(balance_most)} {
      estimate_parasitics -placement
      set undivided [mean_arrival $reference_pins]
      set divided [mean_arrival [register_pins $clock_name]]
      puts [format "clock_tree: registers of clk_dsp at %.1f ps, of %s at %.1f ps" $undivided $clock_name $divided]
      if {$undivided - $divided < $clock(balance_step) / 2} {
        break
      }
      set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
      set delayed [new_net [$net getName]_delayed_$added]
      foreach load $loads {
        $load disconnect
        $load connect $delayed
      }
      lassign [$gate getLocation] x y
      clock_buffer [$gate getName]_delay_$added $clock(delay_buffer) [expr {[to_um $x] + 1.0}] \
        [expr {[to_um $y] + 0.27 * ($added + 1)}] $net $delayed
      incr added
    }
    puts "clock_tree: $added delay cells behind the gate of $clock_name"
  }
}

# a delay cell ahead of a partition's clock pin while the partition's registers, at the pin's
# arrival plus the insertion inside it, come over half a step before the top's tree, and the pin
# stays within its share of the insertion. Left as the builder placed them, the partitions'
# registers came 41 ps before the top's registers (flat timing, late at SS).
proc balance_partitions {reference} {
  global clock partition_clock
  if {!$partition_clock(registers)} {
    return
  }
  dict for {index inst} [partitions] {
    set pin [$inst findITerm clk_dsp]
    set timer_pin [lindex [sta_pins [list $pin]] 0]
    set added 0
    while {$added < $clock(balance_most)} {
      estimate_parasitics -placement
      set arrival [get_property $timer_pin arrival_max_rise]
      set gap [expr {[{*}$reference] - $arrival - $partition_clock(insertion)}]
      if {$gap < $clock(balance_step) / 2 || $arrival + $clock(balance_step) > $clock(partition_latency_max)} {
        break
      }
      set net [$pin getNet]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set delayed [new_net [$net getName]_sc${index}_delayed_$added]
      $pin disconnect
      $pin connect $delayed
      clock_buffer clk_dsp_sc${index}_delay_$added $clock(delay_buffer) [expr {[to_um $x] + 1.0}] \
        [expr {[to_um $y] + 0.27 * ($added + 1)}] $net $delayed
      incr added
    }
    puts [format "clock_tree: u_sc%d/clk_dsp at %.1f ps, %d delay cells, registers %.1f ps before the top's tree" \
      $index [get_property $timer_pin arrival_max_rise] $added $gap]
  }
}

# the clock that a divider gate makes: the one created on its output
proc gate_clock {gate} {
  foreach clock [get_property [get_pins "[$gate getName]/GCLK"] clocks] {
    if {[get_full_name $clock] ne "clk_dsp"} {
      return [get_full_name $clock]
    }
  }
  error "clock_tree: no divided clock at [$gate getName]/GCLK"
}

# gate outputs of the dividers: their trees are built too
proc gated_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $::second_gates} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

# the timer's pins of clock pins of the database
proc sta_pins {iterms} {
  return [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

# a branch of the tree of its own: the pins leave their net for a new one, driven by a root buffer
# at a given place whose input is the old net
proc own_branch {name pins net x y} {
  global clock
  set branch [new_net $name]
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
  }
  clock_buffer ${name}_root $clock(root_buffer) $x $y $net $branch
  return $branch
}

# delay cells ahead of a branch's root until its pins are clocked the lead before a reference, a
# command that gives a mean arrival
proc balance_branch {name pins lead reference} {
  global clock
  set added 0
  while {$added < $clock(balance_most)} {
    estimate_parasitics -placement
    set target [expr {[{*}$reference] - $lead}]
    set arrival [mean_arrival [sta_pins $pins]]
    if {$arrival > $target - $clock(balance_step) / 2} {
      break
    }
    set root [$::block findInst ${name}_root]
    set input [[$root findITerm A] getNet]
    # a net may not share its name with a cell: the netlist's readers refuse it
    set feed [new_net ${name}_delayed_$added]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $feed
    lassign [$root getLocation] x y
    clock_buffer ${name}_delay_$added $clock(delay_buffer) [to_um $x] [expr {[to_um $y] + 0.27 * ($added + 1)}] $input $feed
    incr added
  }
  estimate_parasitics -placement
  puts [format "clock_tree: %s: %d pins at %.1f ps, %d delay cells, reference %.1f ps" $name [llength $pins] \
    [mean_arrival [sta_pins $pins]] $added [{*}$reference]]
}

# SRAM clock pins get a branch of their own, clocked the lead ahead of the registers: the SRAMs'
# inputs need 50 ps of hold. (The sample input registers had one too until release 1.2: their skew
# to the next stage moved with the corner, 89.4 ps derated; floorplan document, Clock tree.)
# A tap store behind its own clock gate (release 1.6) gets a branch of its own from the same net: its
# root drives the gate, whose output has its own tree, and delay cells ahead of the root bring the
# store's pins the same lead
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set second_gates [store_gates]
set gated_store_nets [lmap gate $second_gates {[$gate findITerm GCLK] getNet}]
set sram_pins {}
set store_pins {}
set sram_net ""
foreach inst [concat {*}[lmap master [sram_masters] {master_insts $master}]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {wclk rclk clk} && [$iterm getNet] ne "NULL"} {
      if {[$iterm getNet] in $gated_store_nets} {
        lappend store_pins $iterm
        continue
      }
      lappend sram_pins $iterm
      set sram_net [$iterm getNet]
    }
  }
}
# registers inside a partition: count and mean insertion from its clock pin, from its final layout
set partition_clock(registers) 0
set partition_clock(insertion) 0.0
if {[info exists ::env(TOP_SC_CLOCK)] && $::env(TOP_SC_CLOCK) ne ""} {
  source $::env(TOP_SC_CLOCK)
}
set spine [build_trunk]
set gate [[$sram_net getFirstOutput] getInst]
lassign [$gate getLocation] gate_x gate_y
# the SRAM branch's root joins the gate's output only once the gate's own tree is built, or that
# tree takes the root for a sink and clocks the SRAMs behind a leaf (480 ps against 348)
own_branch clk_half_srams $sram_pins [new_net clk_half_srams_feed] [to_um $gate_x] [expr {[to_um $gate_y] + 1.0}]
# the store's gate and its root stand beside clk_half's gate, whose output they join: where the placer
# had put it, 63 um away, its wire on that output made the clk_half registers 43 ps later than the
# balance left them, and the store's pins came 7 ps ahead (runs record l256-03)
foreach store_gate $second_gates {
  set store_gate_x [expr {[to_um $gate_x] + 2.0}]
  $store_gate setLocation [um $store_gate_x] [um [expr {[to_um $gate_y] + 1.0}]]
  own_branch clk_half_store [list [$store_gate findITerm CLK]] [new_net clk_half_store_feed] $store_gate_x \
    [expr {[to_um $gate_y] + 2.0}]
}
set bus_net [[$block findBTerm hclk] getNet]
set nets [concat [list [$spine getName] [$bus_net getName] clk_half_srams] [lmap net [gated_nets] { $net getName }] \
  [lmap net $gated_store_nets { $net getName }]]
set_cts_config -buf_list $clock(buffers) -root_buf $clock(root_buffer)
# the gates and the branches join the tree only after it is built, so the builder sees their
# registers hundreds of ps early; left to itself it delayed the clk_qtr tree by 86 ps to spare hold
# buffers (ten levels for 233 registers), and the delay cells behind the gate came on top
set clock_nets $nets
tool_hook top_clock_tree
set_propagated_clock [all_clocks]
# the trunk's second half, from the west buffer to the tree's root, on the wide rule
assign_ndr -ndr $clock(trunk_rule) -net [$spine getName]
# the dividers' feed joins the spine tree at a buffer of clock(divider_depth) near them, so that the
# divided trees and the clk_dsp registers share the path down to it
lassign [[$block findInst clk_dsp_trunk_gates] getLocation] gates_x gates_y
join_tree clk_dsp_trunk_gates [tree_node_near $spine $clock(divider_depth) [to_um $gates_x] [to_um $gates_y]]
set tree [tree_pins {}]
balance_divided $tree
join_tree clk_half_srams_root $sram_net
balance_branch clk_half_srams $sram_pins $clock(sram_lead) [list mean_arrival $tree]
if {[llength $second_gates]} {
  join_tree clk_half_store_root $sram_net
  balance_branch clk_half_store $store_pins $clock(sram_lead) [list mean_arrival $tree]
}
balance_partitions [list mean_arrival $tree]
detailed_placement
estimate_parasitics -placement
puts [format "clock_tree: mean arrival of the top's tree %.1f ps, of the chip's clk_dsp registers %.1f ps (%d in each partition at its pin plus %.1f ps)" \
  [mean_arrival $tree] [chip_mean_arrival] $partition_clock(registers) $partition_clock(insertion)]
foreach clock_name {clk_dsp clk_half clk_qtr} {
  puts [format "clock_tree: %s: %d registers at %.1f ps" $clock_name [llength [register_pins $clock_name]] [mean_arrival [register_pins $clock_name]]]
}
report_partition_clocks
report_clock_latency
report_area
report_stage_timing
save_stage
