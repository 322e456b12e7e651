# Spare cells, procedures of both levels: clusters of tied gates and one free flop each, spread over
# the placeable area by query of the database, for a later functional change in metal only.
# Placeable: a row, less macros with their halos and placement blockages, sampled every um. The count
# of clusters is the most whose area stays within the share of the level's cell area; their centres
# are spread by k-means over the samples (spare_sites), each on a sample where the cluster fits.
#
# A cluster is named by its number; each cell is PREFIX_CLUSTER_KINDN (spare_7_nand1), its ties
# PREFIX_CLUSTER_tiehi0 and PREFIX_CLUSTER_tielo0, their nets PREFIX_CLUSTER_hi and PREFIX_CLUSTER_lo.
# Every input of the cluster's cells is on one of the two tie nets, every output is open. Gates and
# ties are dont_touch; flops are not, since a dont_touch flop stops the tree builder (machine notes,
# 'signoff help closing', ECOs). A flop's D, SI, SE and CLK are tied low: it is no clock sink, no scan
# cell, and holds its state.
# Cells are added PLACED near each cluster's centre; the stage's detailed_placement legalizes them.
# Source this file, then call spare_insert after the scan stitch and global placement and before
# detailed_placement; spare_report and spare_area read what was inserted.

# kinds of a cluster: {KIND CELL COUNT}. The kit has no MUX2 cell: AO22x1 (Y = A1 A2 + B1 B2) is the
# multiplexer, with a cluster's inverter on the select. The flop is the scan swap's SDFHx1 (scan map
# of both levels: DFFHQNx1 to SDFHx1). LVT, and no *xp* cell (the flow's dont-use list).
proc spare_default_kinds {} {
  return {
    {inv  INVx2_ASAP7_75t_L   2}
    {buf  BUFx2_ASAP7_75t_L   2}
    {nand NAND2x1_ASAP7_75t_L 2}
    {nor  NOR2x1_ASAP7_75t_L  2}
    {aoi  AOI21x1_ASAP7_75t_L 1}
    {oai  OAI21x1_ASAP7_75t_L 1}
    {mux  AO22x1_ASAP7_75t_L  1}
    {dff  SDFHx1_ASAP7_75t_L  1}
  }
}

# the kit's tie cells and their output pins
proc spare_tie_cells {} {
  return {hi {TIEHIx1_ASAP7_75t_L H} lo {TIELOx1_ASAP7_75t_L L}}
}

# level of every input of a cell: both are static. NAND and OAI inputs go high (output low), all
# others low, so that each cluster's two ties have loads and neither tie net is left open
proc spare_input_level {cell} {
  if {[string match NAND* $cell] || [string match OAI* $cell]} { return hi }
  return lo
}

# cells of a cluster set on rows of at most this width, um (three rows for the default kinds)
proc spare_cluster_row_width {} { return 2.2 }

proc spare_dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc spare_master {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell in the kit" }
  return $master
}

proc spare_master_area {master} {
  return [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}

# instance name parts {cluster kind n}, or {} for an instance that is no spare of PREFIX
proc spare_name_parts {prefix name} {
  if {[regexp "^[string map {. \\.} $prefix]_(\[0-9\]+)_(\[a-z\]+)(\[0-9\]+)\$" $name -> cluster kind n]} {
    return [list $cluster $kind $n]
  }
  return {}
}

proc spare_instances {prefix} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[llength [spare_name_parts $prefix [$inst getName]]]} { lappend spares $inst }
  }
  return $spares
}

# area of the spares of PREFIX, um2
proc spare_area {prefix} {
  set area 0.0
  foreach inst [spare_instances $prefix] {
    set area [expr {$area + [spare_master_area [$inst getMaster]]}]
  }
  return $area
}

# cell area of the level without its spares, as the stage reports count it: no blocks, taps or fillers
proc spare_level_cell_area {prefix} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    if {[llength [spare_name_parts $prefix [$inst getName]]]} continue
    set area [expr {$area + [spare_master_area $master]}]
  }
  return $area
}

# area of one cluster, ties included, um2
proc spare_cluster_area {kinds} {
  set area 0.0
  foreach item $kinds {
    lassign $item kind cell count
    set area [expr {$area + $count * [spare_master_area [spare_master $cell]]}]
  }
  dict for {level tie} [spare_tie_cells] {
    set area [expr {$area + [spare_master_area [spare_master [lindex $tie 0]]]}]
  }
  return $area
}

# the database's obstacles to placement, in dbu: macros with their halos, and placement blockages
proc spare_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# rows as {yMin yMax xMin xMax row}, sorted by yMin, for the point queries
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
  }
  return [lsort -integer -index 0 $rows]
}

# the row under a point (dbu), or "": the rows of one y may stand side by side
proc spare_row_at {rows x y} {
  set last [lsearch -bisect -integer -index 0 $rows $y]
  for {set i $last} {$i >= 0} {incr i -1} {
    lassign [lindex $rows $i] y0 y1 x0 x1 row
    if {$y1 <= $y} break
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} { return $row }
  }
  return ""
}

proc spare_in_obstacle {obstacles x y} {
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# a point is placeable where a row stands and no macro, halo or blockage covers it
proc spare_placeable {rows obstacles x y} {
  return [expr {[spare_row_at $rows $x $y] ne "" && ![spare_in_obstacle $obstacles $x $y]}]
}

# a box is placeable where its corners and centre are
proc spare_box_placeable {rows obstacles x0 y0 x1 y1} {
  foreach {x y} [list $x0 $y0 $x1 $y0 $x0 [expr {$y1 - 1}] [expr {$x1 - 1}] [expr {$y1 - 1}] \
      [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {
    if {![spare_placeable $rows $obstacles $x $y]} { return 0 }
  }
  return 1
}

# placeable points {X Y} in dbu, one every STEP um over the core
proc spare_samples {rows obstacles step} {
  set core [[ord::get_db_block] getCoreArea]
  set d [spare_dbu $step]
  set points {}
  for {set y [expr {[$core yMin] + $d / 2}]} {$y < [$core yMax]} {incr y $d} {
    for {set x [expr {[$core xMin] + $d / 2}]} {$x < [$core xMax]} {incr x $d} {
      if {[spare_placeable $rows $obstacles $x $y]} { lappend points [list $x $y] }
    }
  }
  return $points
}

# the cells of a cluster on rows of at most the cluster row width: {{CELL KIND N DX ROW} ...}, with
# DX from the left edge of the cluster in dbu and ROW 0, 1, 2 upwards
proc spare_cluster_layout {kinds} {
  set cells {}
  foreach item $kinds {
    lassign $item kind cell count
    for {set n 0} {$n < $count} {incr n} { lappend cells [list $cell $kind $n] }
  }
  dict for {level tie} [spare_tie_cells] {
    lappend cells [list [lindex $tie 0] tie$level 0]
  }
  set width [spare_dbu [spare_cluster_row_width]]
  set layout {}
  set dx 0
  set row 0
  set widest 0
  foreach item $cells {
    set cell_width [[spare_master [lindex $item 0]] getWidth]
    if {$dx > 0 && $dx + $cell_width > $width} {
      incr row
      set dx 0
    }
    lappend layout [list {*}$item $dx $row]
    incr dx $cell_width
    set widest [expr {max($widest, $dx)}]
  }
  return [list $layout $widest [expr {$row + 1}]]
}

# the sample nearest to a point, by index
proc spare_nearest {points x y} {
  set best -1
  set best_d Inf
  set i 0
  foreach point $points {
    set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$d < $best_d} { set best_d $d; set best $i }
    incr i
  }
  return $best
}

# iterations of the centres' spread (Lloyd's k-means over the placeable samples), a fixed count so that
# the places repeat run after run
proc spare_spread_iterations {} { return 40 }

# COUNT cluster centres {X Y} (dbu) spread over the placeable SAMPLES: k-means from a farthest-point
# start, each centre then moved to the nearest of the CANDIDATES (samples where a cluster's footprint
# is placeable) that no other centre holds. A square grid does not serve a top whose rows are strips
# 9 um tall along the spine: at a 23.5 um pitch its points fell on rows at 2 places of 9.
proc spare_sites {samples candidates count} {
  set count [expr {min($count, [llength $candidates])}]
  # start: the sample nearest the samples' mean, then each sample farthest from the centres so far
  set sx 0.0
  set sy 0.0
  foreach point $samples { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
  set first [lindex $samples [spare_nearest $samples [expr {$sx / [llength $samples]}] [expr {$sy / [llength $samples]}]]]
  set centres [list $first]
  set distance [lmap point $samples { expr {hypot([lindex $point 0] - [lindex $first 0], [lindex $point 1] - [lindex $first 1])} }]
  while {[llength $centres] < $count} {
    set far 0
    set i 0
    foreach d $distance { if {$d > [lindex $distance $far]} { set far $i }; incr i }
    set next [lindex $samples $far]
    lappend centres $next
    set distance [lmap point $samples d $distance {
      expr {min($d, hypot([lindex $point 0] - [lindex $next 0], [lindex $point 1] - [lindex $next 1]))}
    }]
  }
  # k-means: each centre to the mean of the samples nearest it
  for {set round 0} {$round < [spare_spread_iterations]} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach point $samples {
      set k [spare_nearest $centres {*}$point]
      lassign [lindex $sums $k] ax ay n
      lset sums $k [list [expr {$ax + [lindex $point 0]}] [expr {$ay + [lindex $point 1]}] [incr n]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum ax ay n
      expr {$n ? [list [expr {$ax / $n}] [expr {$ay / $n}]] : $centre}
    }]
  }
  # each centre to a free candidate
  set sites {}
  foreach centre $centres {
    set k [spare_nearest $candidates {*}$centre]
    lappend sites [lindex $candidates $k]
    set candidates [lreplace $candidates $k $k]
  }
  return $sites
}

# one cluster at centre X Y (dbu): cells PLACED in rows upwards from the row under the centre's
# lower edge, inputs on its two tie nets; returns the cells
proc spare_add_cluster {prefix cluster layout width height rows x y} {
  set block [ord::get_db_block]
  set nets [dict create]
  dict for {level tie} [spare_tie_cells] {
    set net [odb::dbNet_create $block ${prefix}_${cluster}_$level]
    if {$net eq "NULL"} { error "spares: net ${prefix}_${cluster}_$level exists" }
    dict set nets $level $net
  }
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set added {}
  foreach item $layout {
    lassign $item cell kind n dx row_index
    set name ${prefix}_${cluster}_$kind$n
    set inst [odb::dbInst_create $block [spare_master $cell] $name]
    if {$inst eq "NULL"} { error "spares: instance $name exists" }
    set cx [expr {$x0 + $dx}]
    set cy [expr {$y0 + $row_index * [[spare_master $cell] getHeight]}]
    set row [spare_row_at $rows $cx $cy]
    if {$row eq ""} { error "spares: no row under $name at [spare_um $cx] [spare_um $cy] um" }
    set origin [$row getOrigin]
    set site [[$row getSite] getWidth]
    set cx [expr {[lindex $origin 0] + (($cx - [lindex $origin 0]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $cx [lindex $origin 1]
    $inst setPlacementStatus PLACED
    if {[string match tie* $kind]} {
      set level [string range $kind 3 end]
      [$inst findITerm [lindex [dict get [spare_tie_cells] $level] 1]] connect [dict get $nets $level]
    } else {
      set level [spare_input_level $cell]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect [dict get $nets $level]
      }
    }
    lappend added $inst
  }
  return $added
}

# dont_touch on the gates, the ties and the tie nets of PREFIX; flops stay free for the tree builder
proc spare_protect {prefix} {
  foreach inst [spare_instances $prefix] {
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
    }
  }
}

# adds clusters of KINDS ({KIND CELL COUNT} ..., or {} for spare_default_kinds) over the placeable
# area, named PREFIX_CLUSTER_KINDN, until their area would pass SHARE of the level's cell area.
# Returns a dict: clusters, cells, area (um2), budget (um2), level_area (um2), pitch (um: the square
# root of the placeable area over the clusters allowed), placeable (um2)
proc spare_insert {prefix share kinds} {
  if {![llength $kinds]} { set kinds [spare_default_kinds] }
  if {$share <= 0 || $share >= 1} { error "spares: share $share is not a fraction of the cell area" }
  if {[llength [spare_instances $prefix]]} { error "spares: the level holds spares named ${prefix}_ already" }
  set level_area [spare_level_cell_area $prefix]
  set budget [expr {$share * $level_area}]
  set cluster_area [spare_cluster_area $kinds]
  set allowed [expr {int($budget / $cluster_area)}]
  if {$allowed < 1} { error "spares: one cluster ([format %.3f $cluster_area] um2) passes the budget ([format %.3f $budget] um2)" }
  set rows [spare_rows]
  if {![llength $rows]} { error "spares: the level has no rows" }
  set obstacles [spare_obstacles]
  # placeable samples every um, and those where a cluster's footprint is placeable
  set samples [spare_samples $rows $obstacles 1.0]
  if {![llength $samples]} { error "spares: the level has no placeable point" }
  set placeable [llength $samples].0
  lassign [spare_cluster_layout $kinds] layout width row_count
  set height [expr {$row_count * [[spare_master [lindex $layout 0 0]] getHeight]}]
  set candidates {}
  foreach point $samples {
    lassign $point x y
    set x0 [expr {$x - $width / 2}]
    set y0 [expr {$y - $height / 2}]
    if {[spare_box_placeable $rows $obstacles $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
      lappend candidates $point
    }
  }
  if {![llength $candidates]} { error "spares: no placeable cluster footprint" }
  # nominal pitch: one cluster every N um in x and y over the placeable area
  set pitch [expr {sqrt($placeable / $allowed)}]
  set centres [spare_sites $samples $candidates $allowed]
  set area 0.0
  set cluster 0
  set cells 0
  foreach centre $centres {
    if {$area + $cluster_area > $budget} break
    set added [spare_add_cluster $prefix $cluster $layout $width $height $rows {*}$centre]
    incr cells [llength $added]
    set area [expr {$area + $cluster_area}]
    incr cluster
  }
  # supply pins first: the database refuses a connection to a dont_touch instance or net
  global_connect
  spare_protect $prefix
  set result [dict create clusters $cluster cells $cells area $area budget $budget level_area $level_area \
    pitch $pitch placeable $placeable]
  puts [format "spares: %d clusters, %d cells, %.2f um2 of %.2f um2 allowed (%.2f%% of %.1f um2), pitch %.1f um over %.0f um2 placeable" \
    $cluster $cells $area $budget [expr {100 * $share}] $level_area $pitch $placeable]
  return $result
}

# cluster centres {CLUSTER X Y} in um: the mean of its cells' centres
proc spare_cluster_centres {prefix} {
  set sums [dict create]
  foreach inst [spare_instances $prefix] {
    set cluster [lindex [spare_name_parts $prefix [$inst getName]] 0]
    set box [$inst getBBox]
    dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set centres {}
  foreach cluster [lsort -integer [dict keys $sums]] {
    set points [dict get $sums $cluster]
    set sx 0.0
    set sy 0.0
    foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
    lappend centres [list $cluster [spare_um [expr {$sx / [llength $points]}]] [spare_um [expr {$sy / [llength $points]}]]]
  }
  return $centres
}

# spread of the clusters: {bbox {X0 Y0 X1 Y1} nearest {MIN MEAN MAX}} in um
proc spare_spread {prefix} {
  set centres [spare_cluster_centres $prefix]
  if {![llength $centres]} { error "spares: no spare named ${prefix}_" }
  set xs [lmap c $centres {lindex $c 1}]
  set ys [lmap c $centres {lindex $c 2}]
  set bbox [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set nearest {}
  foreach a $centres {
    set best Inf
    foreach b $centres {
      if {[lindex $a 0] == [lindex $b 0]} continue
      set best [expr {min($best, hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2]))}]
    }
    if {$best ne "Inf"} { lappend nearest $best }
  }
  if {[llength $nearest]} {
    set sum 0.0
    foreach d $nearest { set sum [expr {$sum + $d}] }
    set nearest [list [tcl::mathfunc::min {*}$nearest] [expr {$sum / [llength $nearest]}] [tcl::mathfunc::max {*}$nearest]]
  } else {
    set nearest {0 0 0}
  }
  return [dict create bbox $bbox nearest $nearest clusters [llength $centres]]
}

# count by kind, total area and spread of the spares of PREFIX; fails where there is none
proc spare_report {prefix} {
  set spares [spare_instances $prefix]
  if {![llength $spares]} { error "spares: no spare named ${prefix}_" }
  set counts [dict create]
  foreach inst $spares {
    set kind [lindex [spare_name_parts $prefix [$inst getName]] 1]
    dict incr counts "$kind [[$inst getMaster] getName]"
  }
  foreach key [lsort [dict keys $counts]] {
    puts [format "spares: %-5s %-22s %4d" {*}$key [dict get $counts $key]]
  }
  set spread [spare_spread $prefix]
  puts [format "spares: %d cells in %d clusters, area %.2f um2" [llength $spares] [dict get $spread clusters] [spare_area $prefix]]
  puts [format "spares: clusters' bounding box (%.1f, %.1f) to (%.1f, %.1f) um" {*}[dict get $spread bbox]]
  puts [format "spares: nearest-neighbour distance between clusters min %.1f, mean %.1f, max %.1f um" {*}[dict get $spread nearest]]
  return $spread
}
