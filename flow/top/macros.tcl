# partitions in two rows facing the spine; history pairs and the tap store in one row in the spine
source flow/top/settings.tcl
source flow/top/plan.tcl

load_stage ss

# north row faces south, south row is its mirror about x
proc partition_orients {} {
  set edge [pin_edge [[lindex [dict values [partitions]] 0] getMaster]]
  switch $edge {
    bottom { return {R0 MX} }
    top { return {MX R0} }
    default { error "partition pins are on the $edge edge, not on a short edge" }
  }
}

proc place_partitions {} {
  global plan
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  lassign [partition_size] width height
  lassign [partition_orients] north south
  dict for {index inst} [partitions] {
    set column [expr {$index % 4}]
    if {$index < 4} {
      set y [expr {$die_y1 - $plan(edge_margin) - $height}]
      set orient $north
    } else {
      set y [expr {$die_y0 + $plan(edge_margin)}]
      set orient $south
    }
    place_macro -macro_name [$inst getName] -location [list [column_x $column] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# x of the pins of a partition that the history macros feed
proc history_pin_x {partition} {
  set sum 0.0
  set count 0
  foreach iterm [$partition getITerms] {
    if {![string match hist_data* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# a pair: x macro pins east, corridor, y macro pins west
proc pair_group {index} {
  set macros [history_macros]
  set x_macro [dict get $macros "x $index"]
  set y_macro [dict get $macros "y $index"]
  lassign [master_size [$x_macro getMaster]] width height
  set corridor [corridor_width [list $x_macro $y_macro] $height]
  puts "macros: pair $index: [driven_inputs $x_macro] + [driven_inputs $y_macro] driven inputs, corridor $corridor um"
  set centre [history_pin_x [dict get [partitions] $index]]
  return [dict create index $index x $x_macro y $y_macro macro_width $width corridor $corridor \
    width [expr {2 * $width + $corridor}] centre $centre]
}

proc place_group {group left y} {
  set x_macro [dict get $group x]
  set y_macro [dict get $group y]
  set right_macro [expr {$left + [dict get $group macro_width] + [dict get $group corridor]}]
  place_macro -macro_name [$x_macro getName] -location [list $left $y] -orientation MY -exact
  place_macro -macro_name [$y_macro getName] -location [list $right_macro $y] -orientation R0 -exact
  foreach inst [list $x_macro $y_macro] {
    $inst setPlacementStatus FIRM
  }
}

proc row_width {groups gap} {
  set width [expr {-$gap}]
  foreach group $groups {
    set width [expr {$width + [dict get $group width] + $gap}]
  }
  return $width
}

proc sort_by_centre {groups} {
  return [lsort -command {apply {{a b} {expr {[dict get $a centre] < [dict get $b centre] ? -1 : 1}}}} $groups]
}

# groups packed back to back outward from the tap store; room left at the outer end under
# the least row that gets taps widens the corridors instead of leaving a sliver
proc legalize_row {groups inner outer gap} {
  global plan
  set direction [expr {$outer > $inner ? 1 : -1}]
  set spare [expr {abs($outer - $inner) - [row_width $groups $gap]}]
  if {$spare < 0} {
    error [format "pairs need %.2f um more than the spine between %.2f and %.2f um" [expr {-$spare}] $inner $outer]
  }
  if {$spare < $plan(row_least)} {
    set extra [snap_down [expr {$spare / [llength $groups]}] 0.054]
    set widened {}
    foreach group $groups {
      dict set group corridor [expr {[dict get $group corridor] + $extra}]
      dict set group width [expr {[dict get $group width] + $extra}]
      lappend widened $group
    }
    set groups $widened
  }
  if {$direction < 0} {
    set groups [lreverse $groups]
  }
  set placed [dict create]
  set edge $inner
  foreach group $groups {
    if {$direction > 0} {
      set left $edge
      set edge [expr {$left + [dict get $group width] + $gap}]
    } else {
      set left [expr {$edge - [dict get $group width]}]
      set edge [expr {$left - $gap}]
    }
    dict set placed [dict get $group index] [list $group $left]
  }
  return $placed
}

# the tap store at the centre, pins west; pairs pushed outward from it, back to back
proc place_spine_macros {} {
  global plan
  lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
  set store [tapstore]
  lassign [master_size [$store getMaster]] store_width store_height
  set store_corridor [corridor_width [list $store] $store_height]
  set back_to_back [expr {2 * $plan(macro_halo)}]
  set west_end [expr {$spine_x0 + $plan(edge_margin)}]
  set east_end [expr {$spine_x1 - $plan(edge_margin)}]
  set west {}
  set east {}
  foreach index [dict keys [partitions]] {
    set group [pair_group $index]
    if {[dict get $group centre] < ($spine_x0 + $spine_x1) / 2} {
      lappend west $group
    } else {
      lappend east $group
    }
  }
  # the store near the centre, with equal room left at both ends
  set west_need [expr {[row_width $west $back_to_back] + $store_corridor}]
  set east_need [expr {[row_width $east $back_to_back] + $back_to_back}]
  set spare [expr {$east_end - $west_end - $west_need - $east_need - $store_width}]
  set store_x [snap_down [expr {$west_end + $west_need + $spare / 2}] 0.054]
  set store_y [snap_down [expr {$spine_y - $store_height / 2}] 0.048]
  place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
  $store setPlacementStatus FIRM
  set macro_height [lindex [master_size [[dict get [lindex $west 0] x] getMaster]] 1]
  set y [snap_down [expr {$spine_y - $macro_height / 2}] 0.048]

  set placed [dict merge \
    [legalize_row [sort_by_centre $west] [expr {$store_x - $store_corridor}] $west_end $back_to_back] \
    [legalize_row [sort_by_centre $east] [expr {$store_x + $store_width + $back_to_back}] $east_end $back_to_back]]
  dict for {index entry} $placed {
    lassign $entry group left
    place_group $group $left $y
    puts [format "macros: u_sc%d pair at %.2f um, corridor %.2f um, %.2f um from its pins" \
      $index $left [dict get $group corridor] [expr {$left + [dict get $group width] / 2 - [dict get $group centre]}]]
  }
  puts [format "macros: tap store at %.2f %.2f um, corridor %.2f um" $store_x $store_y $store_corridor]
}

# rows only in the spine: channels and margins carry routing and power
proc remove_rows_outside_spine {} {
  lassign [spine_box] x0 y0 x1 y1
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMin]] < $y0 || [to_um [$box yMax]] > $y1} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "macros: $removed rows outside the spine removed"
}

place_partitions
place_spine_macros
remove_rows_outside_spine
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $plan(macro_halo) -halo_width_y $plan(macro_halo)
save_stage
