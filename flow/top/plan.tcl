# geometry of the top, found from the database: partitions, spine, macros

proc master_insts {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return $insts
}

# u_sc<i> by index
proc partitions {} {
  set result [dict create]
  foreach inst [master_insts tceq_sc] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {u_sc(\d+)$} $name -> index] && ![regexp {\[(\d+)\][^\[]*u_sc$} $name -> index]} {
      error "partition $name has no index"
    }
    dict set result $index $inst
  }
  return $result
}

# u_hist_x<i> and u_hist_y<i> by "x i" and "y i"; generate blocks may carry the index
proc history_macros {} {
  set result [dict create]
  foreach inst [master_insts fakeregfile_64x64] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {hist_([xy])(\d+)} $name -> axis index]} {
    } elseif {[regexp {\[(\d+)\].*hist_([xy])$} $name -> index axis]} {
    } else {
      error "history macro $name has no polarization and index"
    }
    dict set result "$axis $index" $inst
  }
  return $result
}

proc tapstore {} {
  set insts [master_insts $::plan(store_master)]
  if {[llength $insts] != 1} {
    error "expected one tap store, found [llength $insts]"
  }
  return [lindex $insts 0]
}

# the tap store's macros by slice, g_slice[s] first to last: plan(store_count) of them
proc store_macros {} {
  set slices [dict create]
  foreach inst [master_insts $::plan(store_master)] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_slice\[(\d+)\]} $name -> slice]} {
      error "tap store macro $name has no slice"
    }
    dict set slices $slice $inst
  }
  if {[dict size $slices] != $::plan(store_count)} {
    error "expected $::plan(store_count) tap store macros, found [dict size $slices]"
  }
  return [lmap slice [lsort -integer [dict keys $slices]] {dict get $slices $slice}]
}

proc store_size {} {
  return [master_size [[ord::get_db] findMaster $::plan(store_master)]]
}

proc master_size {master} {
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

proc partition_size {} {
  return [master_size [[lindex [dict values [partitions]] 0] getMaster]]
}

# pins of a block master on which edge: bottom, top, left or right
proc pin_edge {master} {
  lassign [master_size $master] width height
  set count [dict create bottom 0 top 0 left 0 right 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [dict create bottom $y top [expr {$height - $y}] left $x right [expr {$width - $x}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr count $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

# the die: west-east columns of partitions with channels, north and south rows, spine between
proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# the channel that the floorplan chose is kept in the database
proc channel {} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] tceq_channel]
  if {$property eq "NULL"} {
    error "the floorplan stage has not set the channel"
  }
  return [$property getValue]
}

proc column_pitch {width channel} {
  return [snap_up [expr {$width + $channel}] $::plan(block_grid)]
}

proc column_x {column} {
  global plan
  lassign [partition_size] width
  return [snap_up [expr {$plan(edge_margin) + $column * [column_pitch $width [channel]]}] $plan(block_grid)]
}

proc spine_box {} {
  global plan
  lassign [die_box] x0 y0 x1 y1
  lassign [partition_size] width height
  return [list $x0 [expr {$y0 + $plan(edge_margin) + $height}] $x1 [expr {$y1 - $plan(edge_margin) - $height}]]
}

# area of the top's own cells (no blocks, no taps)
proc own_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "tceq_sc"} {
      lassign [master_size $master] width height
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# inputs that a hold buffer may serve: driven, not tied
proc driven_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr count
    }
  }
  return $count
}

# room for the hold buffers of the inputs that face a corridor
proc corridor_width {insts macro_height} {
  global plan
  set buffer_area [expr {[to_um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]] * 0.27}]
  set inputs 0
  foreach inst $insts {
    incr inputs [driven_inputs $inst]
  }
  set width [expr {$inputs * $plan(hold_buffers) * $buffer_area / ($macro_height * $plan(corridor_fill)) + 2 * $plan(macro_halo)}]
  return [snap_up [expr {max($width, $plan(corridor_min))}] 0.054]
}

# least width of the macro row: macros, their corridors and the gaps between back-to-back pairs
proc macro_row_width {} {
  global plan
  if {$plan(store_count) == 1} {
    set store [tapstore]
    lassign [master_size [$store getMaster]] store_width store_height
    set width [expr {$store_width + [corridor_width [list $store] $store_height]}]
    set pairs 0
  } else {
    # store macros in pairs that face one corridor, as the history pairs; the tiers share columns
    set width 0.0
    set pairs 0
    foreach {x_macro y_macro} [store_macros] {
      lassign [master_size [$x_macro getMaster]] macro_width macro_height
      set width [expr {$width + 2 * $macro_width + [corridor_width [list $x_macro $y_macro] $macro_height]}]
      incr pairs
    }
  }
  dict for {key x_macro} [history_macros] {
    lassign $key axis index
    if {$axis ne "x"} {
      continue
    }
    # with the store in pairs, a south partition's pair stands below its north twin's
    if {$plan(store_count) > 1 && $index >= 4} {
      continue
    }
    set y_macro [dict get [history_macros] "y $index"]
    lassign [master_size [$x_macro getMaster]] macro_width macro_height
    set width [expr {$width + 2 * $macro_width + [corridor_width [list $x_macro $y_macro] $macro_height]}]
    incr pairs
  }
  return [expr {$width + $pairs * 2 * $plan(macro_halo)}]
}

proc own_area_now {} {
  lassign [die_box] x0 y0 x1 y1
  lassign [partition_size] width height
  return [expr {($x1 - $x0) * ($y1 - $y0) - [dict size [partitions]] * $width * $height}]
}
