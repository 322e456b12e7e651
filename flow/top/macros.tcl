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

# pairs in pin order between two bounds, each as near its pins as the others allow: overlapping
# pairs join a cluster, which stands at the median of its members' wishes (least total distance)
proc cluster_row {groups low high gap} {
  set clusters {}
  foreach group [sort_by_centre $groups] {
    set cluster [dict create members [list $group] offsets {0.0} \
      wishes [list [expr {[dict get $group centre] - [dict get $group width] / 2}]] width [dict get $group width]]
    dict set cluster left [cluster_left $cluster $low $high]
    while {[llength $clusters]} {
      set last [lindex $clusters end]
      if {[dict get $last left] + [dict get $last width] + $gap <= [dict get $cluster left] + 1e-6} {
        break
      }
      set shift [expr {[dict get $last width] + $gap}]
      dict set last members [concat [dict get $last members] [dict get $cluster members]]
      dict set last offsets [concat [dict get $last offsets] [lmap offset [dict get $cluster offsets] {expr {$offset + $shift}}]]
      dict set last wishes [concat [dict get $last wishes] [dict get $cluster wishes]]
      dict set last width [expr {$shift + [dict get $cluster width]}]
      dict set last left [cluster_left $last $low $high]
      set cluster $last
      set clusters [lrange $clusters 0 end-1]
    }
    lappend clusters $cluster
  }
  set placed [dict create]
  foreach cluster $clusters {
    if {[dict get $cluster left] < $low - 1e-6 || [dict get $cluster left] + [dict get $cluster width] > $high + 1e-6} {
      return ""
    }
    foreach group [dict get $cluster members] offset [dict get $cluster offsets] {
      dict set placed [dict get $group index] [list $group [expr {[dict get $cluster left] + $offset}]]
    }
  }
  return $placed
}

proc cluster_left {cluster low high} {
  set wants [lsort -real [lmap wish [dict get $cluster wishes] offset [dict get $cluster offsets] {expr {$wish - $offset}}]]
  set median [lindex $wants [expr {([llength $wants] - 1) / 2}]]
  return [expr {min(max($median, $low), $high - [dict get $cluster width])}]
}

proc placement_cost {placed} {
  set cost 0.0
  dict for {index entry} $placed {
    lassign $entry group left
    set cost [expr {$cost + abs($left + [dict get $group width] / 2 - [dict get $group centre])}]
  }
  return $cost
}

# a gap that is more than back to back but under the least row with taps widens the corridor of the
# pair west of it (that pair's y macro moves east), or of the first pair, whose x macro moves west
proc close_slivers {placed low high gap} {
  global plan
  set order [lsort -real -index 1 [lmap {index entry} $placed {list $index [lindex $entry 1]}]]
  set edge $low
  set previous ""
  foreach item $order {
    lassign $item index left
    lassign [dict get $placed $index] group left
    set space [expr {$left - $edge}]
    if {$space > 1e-6 + ($previous eq "" ? 0 : $gap) && $space < $plan(row_least) + ($previous eq "" ? 0 : $gap)} {
      if {$previous eq ""} {
        dict set group corridor [expr {[dict get $group corridor] + $space}]
        dict set group width [expr {[dict get $group width] + $space}]
        set left $edge
      } else {
        lassign [dict get $placed $previous] before before_left
        set extra [expr {$space - $gap}]
        dict set before corridor [expr {[dict get $before corridor] + $extra}]
        dict set before width [expr {[dict get $before width] + $extra}]
        dict set placed $previous [list $before $before_left]
      }
    }
    dict set placed $index [list $group $left]
    set edge [expr {$left + [dict get $group width]}]
    set previous $index
  }
  set space [expr {$high - $edge}]
  if {$previous ne "" && $space > 1e-6 && $space < $plan(row_least)} {
    lassign [dict get $placed $previous] group left
    dict set group corridor [expr {[dict get $group corridor] + $space}]
    dict set group width [expr {[dict get $group width] + $space}]
    dict set placed $previous [list $group $left]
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
  set groups [lmap index [dict keys [partitions]] {pair_group $index}]

  # the store within reach of the centre where the pairs come nearest their pins
  set middle [expr {($spine_x0 + $spine_x1) / 2 - $store_width / 2}]
  set best ""
  for {set x [expr {$middle - $plan(store_reach)}]} {$x <= $middle + $plan(store_reach)} {set x [expr {$x + 0.54}]} {
    set store_x [snap_down $x 0.054]
    set west {}
    set east {}
    foreach group $groups {
      if {[dict get $group centre] < $store_x + $store_width / 2} {
        lappend west $group
      } else {
        lappend east $group
      }
    }
    set west_placed [cluster_row $west $west_end [expr {$store_x - $store_corridor}] $back_to_back]
    set east_placed [cluster_row $east [expr {$store_x + $store_width + $back_to_back}] $east_end $back_to_back]
    if {($west_placed eq "" && [llength $west]) || ($east_placed eq "" && [llength $east])} {
      continue
    }
    set cost [expr {[placement_cost $west_placed] + [placement_cost $east_placed]}]
    if {$best eq "" || $cost < [lindex $best 0] - 1e-6} {
      set best [list $cost $store_x $west_placed $east_placed]
    }
  }
  if {$best eq ""} {
    error "macros: the pairs and the tap store do not fit the spine"
  }
  lassign $best cost store_x west_placed east_placed
  set placed [dict merge \
    [close_slivers $west_placed $west_end [expr {$store_x - $store_corridor}] $back_to_back] \
    [close_slivers $east_placed [expr {$store_x + $store_width + $back_to_back}] $east_end $back_to_back]]

  set store_y [snap_down [expr {$spine_y - $store_height / 2}] 0.048]
  place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
  $store setPlacementStatus FIRM
  set macro_height [lindex [master_size [[dict get [lindex $groups 0] x] getMaster]] 1]
  set y [snap_down [expr {$spine_y - $macro_height / 2}] 0.048]
  dict for {index entry} $placed {
    lassign $entry group left
    set left [snap_down $left 0.054]
    place_group $group $left $y
    puts [format "macros: u_sc%d pair at %.2f um, corridor %.2f um, %.2f um from its pins" \
      $index $left [dict get $group corridor] [expr {$left + [dict get $group width] / 2 - [dict get $group centre]}]]
  }
  puts [format "macros: tap store at %.2f %.2f um, corridor %.2f um, %.2f um from the centre; pairs %.1f um from their pins in all" \
    $store_x $store_y $store_corridor [expr {$store_x - $middle}] $cost]
}

# rows only in the spine, clear of the partitions' pin edges: channels and margins carry routing and power
proc remove_rows_outside_spine {} {
  global plan
  lassign [spine_box] x0 y0 x1 y1
  set y0 [expr {$y0 + $plan(pin_edge_clearance)}]
  set y1 [expr {$y1 - $plan(pin_edge_clearance)}]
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

# x of the partitions' tap ports, mean over all eight
proc tap_port_x {} {
  set sum 0.0
  set count 0
  dict for {index partition} [partitions] {
    foreach iterm [$partition getITerms] {
      if {![string match tap_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set sum [expr {$sum + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# a store as tall as the spine: each partition's pair at its pins, north row's pairs along the spine's
# north edge and south row's along its south edge; the store between them, as near the tap ports as
# the pairs allow
proc place_spine_macros_tiers {} {
  global plan
  lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  set store [tapstore]
  lassign [master_size [$store getMaster]] store_width store_height
  set store_corridor [corridor_width [list $store] $store_height]
  set back_to_back [expr {2 * $plan(macro_halo)}]
  set west_end [expr {$spine_x0 + $plan(edge_margin)}]
  set east_end [expr {$spine_x1 - $plan(edge_margin)}]
  set tiers [dict create north {} south {}]
  foreach index [dict keys [partitions]] {
    dict lappend tiers [expr {$index < 4 ? "north" : "south"}] [pair_group $index]
  }
  set ports [tap_port_x]
  set best ""
  for {set x [expr {$ports - $store_width / 2 - $plan(store_reach)}]} {$x <= $ports - $store_width / 2 + $plan(store_reach)} {set x [expr {$x + 0.54}]} {
    set store_x [snap_down $x 0.054]
    set cost [expr {abs($store_x + $store_width / 2 - $ports)}]
    set placed [dict create]
    foreach tier {north south} {
      set west {}
      set east {}
      foreach group [dict get $tiers $tier] {
        if {[dict get $group centre] < $store_x + $store_width / 2} {
          lappend west $group
        } else {
          lappend east $group
        }
      }
      set west_placed [cluster_row $west $west_end [expr {$store_x - $store_corridor}] $back_to_back]
      set east_placed [cluster_row $east [expr {$store_x + $store_width + $back_to_back}] $east_end $back_to_back]
      if {($west_placed eq "" && [llength $west]) || ($east_placed eq "" && [llength $east])} {
        set cost ""
        break
      }
      set cost [expr {$cost + [placement_cost $west_placed] + [placement_cost $east_placed]}]
      dict set placed $tier [dict merge \
        [close_slivers $west_placed $west_end [expr {$store_x - $store_corridor}] $back_to_back] \
        [close_slivers $east_placed [expr {$store_x + $store_width + $back_to_back}] $east_end $back_to_back]]
    }
    if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0] - 1e-6)} {
      set best [list $cost $store_x $placed]
    }
  }
  if {$best eq ""} {
    error "macros: the pairs and the tap store do not fit the spine"
  }
  lassign $best cost store_x placed

  set store_y [snap_down [expr {($spine_y0 + $spine_y1) / 2 - $store_height / 2}] 0.048]
  place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
  $store setPlacementStatus FIRM
  set macro_height [lindex [master_size [[dict get [lindex [dict get $tiers north] 0] x] getMaster]] 1]
  set inset [expr {$plan(pin_edge_clearance) + $plan(pair_inset)}]
  set tier_y [dict create north [snap_down [expr {$spine_y1 - $inset - $macro_height}] 0.048] \
    south [snap_up [expr {$spine_y0 + $inset}] 0.048]]
  foreach tier {north south} {
    dict for {index entry} [dict get $placed $tier] {
      lassign $entry group left
      set left [snap_down $left 0.054]
      place_group $group $left [dict get $tier_y $tier]
      puts [format "macros: u_sc%d pair at %.2f um (%s), corridor %.2f um, %.2f um from its pins" \
        $index $left $tier [dict get $group corridor] [expr {$left + [dict get $group width] / 2 - [dict get $group centre]}]]
    }
  }
  puts [format "macros: tap store at %.2f %.2f um, corridor %.2f um, %.2f um from the tap ports; pairs %.1f um from their pins in all" \
    $store_x $store_y $store_corridor [expr {$store_x + $store_width / 2 - $ports}] \
    [expr {$cost - abs($store_x + $store_width / 2 - $ports)}]]
}

# the store's slices in pairs, each pair's two macros facing one corridor as a history pair's do
proc store_pair_groups {} {
  set groups {}
  foreach {x_macro y_macro} [store_macros] {
    lassign [master_size [$x_macro getMaster]] width height
    set corridor [corridor_width [list $x_macro $y_macro] $height]
    set index "s[llength $groups]"
    puts "macros: store pair $index: [driven_inputs $x_macro] + [driven_inputs $y_macro] driven inputs, corridor $corridor um"
    lappend groups [dict create index $index x $x_macro y $y_macro macro_width $width corridor $corridor \
      width [expr {2 * $width + $corridor}] centre 0.0]
  }
  return $groups
}

# a store of slices (plan(store_count) macros): each partition's pair at its pins, in two tiers, the
# south partition's below its north twin's in one column; the store's pairs at the spine's middle
# height in the gaps between the columns, as many in each as plan(store_gaps) gives; one row of
# columns and store pairs, each as near its wish as the others allow (cluster_row)
proc place_spine_macros_gaps {} {
  global plan
  lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  set back_to_back [expr {2 * $plan(macro_halo)}]
  set west_end [expr {$spine_x0 + $plan(edge_margin)}]
  set east_end [expr {$spine_x1 - $plan(edge_margin)}]
  set columns {}
  foreach index [lsort -integer [dict keys [partitions]]] {
    if {$index >= 4} {
      continue
    }
    set north [pair_group $index]
    set south [pair_group [expr {$index + 4}]]
    set column $north
    dict set column index c$index
    dict set column part $index
    dict set column south $south
    dict set column corridor [expr {max([dict get $north corridor], [dict get $south corridor])}]
    dict set column width [expr {2 * [dict get $north macro_width] + [dict get $column corridor]}]
    dict set column centre [expr {([dict get $north centre] + [dict get $south centre]) / 2}]
    lappend columns $column
  }
  set columns [sort_by_centre $columns]
  if {[llength $plan(store_gaps)] != [llength $columns] + 1} {
    error "macros: plan(store_gaps) names [llength $plan(store_gaps)] gaps, the row has [expr {[llength $columns] + 1}]"
  }
  set stores [store_pair_groups]
  set wanted [expr {[tcl::mathop::+ {*}$plan(store_gaps)]}]
  if {$wanted != [llength $stores]} {
    error "macros: plan(store_gaps) places $wanted store pairs, the store has [llength $stores]"
  }
  # each gap's store pairs wish to stand side by side at the middle between its columns' wishes
  set groups $columns
  set next 0
  foreach count $plan(store_gaps) gap [lsearch -all $plan(store_gaps) *] {
    if {!$count} {
      continue
    }
    set low [expr {$gap == 0 ? $west_end : [dict get [lindex $columns $gap-1] centre] + [dict get [lindex $columns $gap-1] width] / 2}]
    set high [expr {$gap == [llength $columns] ? $east_end : [dict get [lindex $columns $gap] centre] - [dict get [lindex $columns $gap] width] / 2}]
    set members [lrange $stores $next [expr {$next + $count - 1}]]
    incr next $count
    set block [expr {[row_width $members $back_to_back]}]
    set left [expr {($low + $high) / 2 - $block / 2}]
    foreach member $members {
      dict set member centre [expr {$left + [dict get $member width] / 2}]
      set left [expr {$left + [dict get $member width] + $back_to_back}]
      lappend groups $member
    }
  }
  set placed [cluster_row $groups $west_end $east_end $back_to_back]
  if {$placed eq ""} {
    error "macros: the history pairs and the store's pairs do not fit the spine"
  }
  set placed [close_slivers $placed $west_end $east_end $back_to_back]

  lassign [master_size [[dict get [lindex $columns 0] x] getMaster]] pair_width pair_height
  lassign [store_size] store_width store_height
  set inset [expr {$plan(pin_edge_clearance) + $plan(pair_inset)}]
  set north_y [snap_down [expr {$spine_y1 - $inset - $pair_height}] 0.048]
  set south_y [snap_up [expr {$spine_y0 + $inset}] 0.048]
  set store_y [snap_down [expr {($spine_y0 + $spine_y1) / 2 - $store_height / 2}] 0.048]
  if {$store_y - $plan(macro_halo) < $spine_y0 + $plan(pin_edge_clearance) \
    || $store_y + $store_height + $plan(macro_halo) > $spine_y1 - $plan(pin_edge_clearance)} {
    error "macros: the store's macros do not fit the spine's height"
  }
  set cost 0.0
  foreach index [lsort -dictionary [dict keys $placed]] {
    lassign [dict get $placed $index] group left
    set left [snap_down $left 0.054]
    set off [expr {$left + [dict get $group width] / 2 - [dict get $group centre]}]
    if {[string match c* $index]} {
      set south [dict get $group south]
      dict set south corridor [dict get $group corridor]
      place_group $group $left $north_y
      place_group $south $left $south_y
      set cost [expr {$cost + 2 * abs($off)}]
      puts [format "macros: u_sc%d and u_sc%d pairs at %.2f um (north %.2f, south %.2f um), corridor %.2f um, %.2f um from their pins" \
        [dict get $group part] [dict get $south index] $left $north_y $south_y [dict get $group corridor] $off]
    } else {
      place_group $group $left $store_y
      puts [format "macros: store pair %s (%s, %s) at %.2f %.2f um, corridor %.2f um, centre %.2f um" $index \
        [[dict get $group x] getName] [[dict get $group y] getName] $left $store_y [dict get $group corridor] \
        [expr {$left + [dict get $group width] / 2}]]
    }
  }
  puts [format "macros: tap ports at %.2f um; history pairs %.1f um from their pins in all" [tap_port_x] $cost]
}

place_partitions
if {$plan(store_count) > 1} {
  place_spine_macros_gaps
} elseif {$plan(pair_tiers) == 2} {
  place_spine_macros_tiers
} else {
  place_spine_macros
}
remove_rows_outside_spine
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $plan(macro_halo) -halo_width_y $plan(macro_halo)
save_stage
