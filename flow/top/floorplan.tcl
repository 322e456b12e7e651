# floorplan: die from 52% of the top's own area, rows and tracks
source flow/top/settings.tcl
source flow/top/plan.tcl

read_views ss
read_verilog $stage_in
link_design tceq_top
read_constraints

# scan: every plain flop becomes its twin, with scan_en on its enable; inputs stay open until stitching
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# a flop that plan(scan_kept) names stays a plain flop, out of every chain
proc kept_out_of_chains {name} {
  foreach pattern $::plan(scan_kept) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap_flops {} {
  global plan
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin ""
    foreach {plain scan} $plan(scan_map) {
      if {[string match ${plain}_* [$master getName]]} {
        set twin [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
      }
    }
    if {$twin eq "" || [kept_out_of_chains [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "floorplan: $swapped flops swapped for their scan twins"
}

proc die_width {part_width channel} {
  global plan
  set first [snap_up $plan(edge_margin) $plan(block_grid)]
  set right [expr {$first + 3 * [column_pitch $part_width $channel] + $part_width}]
  return [snap_up [expr {$right + $plan(edge_margin)}] $plan(block_grid)]
}

proc die_height {part_height spine} {
  return [expr {2 * ($part_height + $::plan(edge_margin)) + $spine}]
}

proc own_area {part_width part_height channel spine} {
  set die [expr {[die_width $part_width $channel] * [die_height $part_height $spine]}]
  return [expr {$die - 8 * $part_width * $part_height}]
}

# least spine first; the channels take what 52% leaves, then the spine; the die is never
# narrower than the macro row
proc size_die {needed part_width part_height spine_least row_width} {
  global plan
  set spine [snap_up $spine_least 0.27]
  set channel_least $plan(channel_min)
  while {[die_width $part_width $channel_least] - 2 * $plan(edge_margin) < $row_width} {
    set channel_least [expr {$channel_least + $plan(block_grid)}]
  }
  foreach channel_limit [list $plan(channel_planned_max) $plan(channel_max)] {
    for {set channel $channel_least} {$channel <= $channel_limit} {set channel [expr {$channel + $plan(block_grid)}]} {
      if {[own_area $part_width $part_height $channel $spine] >= $needed} {
        return [list $channel $spine]
      }
    }
    while {$spine < $plan(spine_max)} {
      if {[own_area $part_width $part_height $channel_limit $spine] >= $needed} {
        return [list $channel_limit $spine]
      }
      set spine [expr {$spine + 0.27}]
    }
  }
  return [list $plan(channel_max) $spine]
}

swap_flops
lassign [partition_size] part_width part_height
lassign [store_size] store_width store_height
set cells [own_cell_area]
set macros [macro_area]
set needed [expr {($cells + $macros) / $plan(utilization)}]
set row_width [macro_row_width]
lassign [size_die $needed $part_width $part_height [expr {$store_height + 2 * $plan(macro_halo)}] $row_width] channel spine
set width [die_width $part_width $channel]
set height [die_height $part_height $spine]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $plan(edge_margin) $plan(edge_margin) [expr {$width - $plan(edge_margin)}] [expr {$height - $plan(edge_margin)}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)
odb::dbDoubleProperty_create [ord::get_db_block] tceq_channel $channel

set own [own_area $part_width $part_height $channel $spine]
puts [format "floorplan: macro row needs %.2f um" $row_width]
puts [format "floorplan: die %.3f x %.3f um, spine %.2f um, channel %.2f um, cells %.1f um2, macros %.1f um2, own area %.1f um2, utilization %.1f%%" \
  $width $height $spine [expr {[column_pitch $part_width $channel] - $part_width}] $cells $macros $own [expr {100 * ($cells + $macros) / $own}]]
save_stage
