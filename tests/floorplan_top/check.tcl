# checks the top's floorplan against the plan of record; a fault ends the run with an error
# STAGE_IN: the database to check; STAGE_OUT: written only when every check passes,
# or, with TOP_CHECK_DAMAGED set, only when some check fails; TOP_STORE_MASTER: the tap store's
# master (default release 1.4's)
source tools/hooks.tcl

set store_master [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}]

# plan of record: floorplan section of the specification's plan
set expect(utilization) {51.0 53.0}
set expect(channel) {2.0 12.0}
set expect(spine) {47.0 50.0}
# a derivative's spine (floorplan document, Derivative l256, Release 1.6: outline)
if {[info exists ::env(TOP_CHECK_SPINE)] && $::env(TOP_CHECK_SPINE) ne ""} {
  set expect(spine) $::env(TOP_CHECK_SPINE)
}
# SRAMs in the spine: 16 history macros and the tap store's; a derivative's store has eight
# (floorplan document, Derivative l256, Release 1.6: macros)
set expect(macros) 17
if {[info exists ::env(TOP_CHECK_MACROS)] && $::env(TOP_CHECK_MACROS) ne ""} {
  set expect(macros) $::env(TOP_CHECK_MACROS)
}
set expect(top_layer) M7
set expect(corner_reach) 5.0
set expect(west) {rx_* div_align}
set expect(east) {dec_*}
set expect(south) {ahb_* hclk rst_n hresetn scan_*}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
read_lef $::env(PLATFORM_DIR)/lef/$store_master.lef
read_lef $::env(TOP_SC_LEF)
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
set passes 0

proc um {value} { expr {double($value) / $::dbu} }

# misses listed in LISTED_MISSES ("floorplan | item | reason" a line) print their reason and do not
# count as faults; a listed item that is met is a fault
set listed [dict create]
if {[info exists ::env(LISTED_MISSES)] && $::env(LISTED_MISSES) ne ""} {
  set handle [open $::env(LISTED_MISSES)]
  foreach line [split [read $handle] "\n"] {
    set fields [split [string map {" | " "\x1f"} $line] "\x1f"]
    if {[llength $fields] == 3 && [lindex $fields 0] eq "floorplan"} {
      dict set listed [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $handle
}

proc verdict {ok name detail} {
  if {[dict exists $::listed $name]} {
    if {$ok} {
      incr ::faults
      puts "check: FAIL: $name: $detail, met but listed as a miss"
    } else {
      puts "check: miss (listed): $name: $detail: [dict get $::listed $name]"
    }
    return
  }
  if {$ok} {
    incr ::passes
    puts "check: pass: $name: $detail"
  } else {
    incr ::faults
    puts "check: FAIL: $name: $detail"
  }
}

proc within {value range} {
  lassign $range low high
  expr {$value >= $low && $value <= $high}
}

proc insts_of {master} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend insts $inst }
  }
  return $insts
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set partitions [insts_of tceq_sc]

# utilization of the top's own area: cells and macros over the die less the partitions
set cells 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "tceq_sc"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
    set cells [expr {$cells + $area}]
  }
}
set own [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) - $partition_area}]
set utilization [expr {100 * $cells / $own}]
verdict [within $utilization $expect(utilization)] utilization [format "%.1f%% of %.0f um2 (plan 52%%)" $utilization $own]

# partitions: eight, in two rows of four, pin edges facing the spine, channels within the plan
verdict [expr {[llength $partitions] == 8}] partitions "[llength $partitions] placed"
set rows [dict create]
foreach inst $partitions {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend rows [format %.3f $y0] [list $x0 $x1 $inst]
}
verdict [expr {[dict size $rows] == 2}] rows "[dict size $rows] rows of partitions"
set row_keys [lsort -real [dict keys $rows]]
set south_row [lsort -real -index 0 [dict get $rows [lindex $row_keys 0]]]
set north_row [lsort -real -index 0 [dict get $rows [lindex $row_keys end]]]
foreach row [list $south_row $north_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    verdict [within $gap $expect(channel)] channel [format "%.2f um between %s and %s" $gap [[lindex $left 2] getName] [[lindex $right 2] getName]]
  }
}
set spine_y0 [um [[[lindex $south_row 0 2] getBBox] yMax]]
set spine_y1 [um [[[lindex $north_row 0 2] getBBox] yMin]]
verdict [within [expr {$spine_y1 - $spine_y0}] $expect(spine)] spine [format "%.2f um tall" [expr {$spine_y1 - $spine_y0}]]

# a partition's pin edge: the side of its outline nearest the mean of its signal pins
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  set mean [expr {$sum_y / $count}]
  expr {$mean - $y0 < $y1 - $mean ? "south" : "north"}
}
foreach entry $north_row {
  set inst [lindex $entry 2]
  verdict [expr {[pin_side $inst] eq "south"}] pin_edge "[$inst getName] in the north row has its pins on the [pin_side $inst] edge"
}
set north_orient [[lindex $north_row 0 2] getOrient]
set mirror [dict create R0 MX MX R0 MY R180 R180 MY]
foreach entry $south_row {
  set inst [lindex $entry 2]
  verdict [expr {[pin_side $inst] eq "north" && [$inst getOrient] eq [dict get $mirror $north_orient]}] pin_edge \
    "[$inst getName] in the south row is [$inst getOrient], the north row $north_orient, pins on the [pin_side $inst] edge"
}

# macros: upright in the spine, on the manufacturing grid; each history macro's pin edge faces a macro's pin edge
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat [insts_of fakeregfile_64x64] [insts_of $store_master]]
verdict [expr {[llength $macros] == $expect(macros)}] macros "[llength $macros] SRAMs"
set pin_edges {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [$inst getLocation] lx ly
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] orientation "[$inst getName] is $orient"
  verdict [expr {$y0 >= $spine_y0 && $y1 <= $spine_y1}] spine_macro [format "%s spans y %.2f to %.2f" [$inst getName] $y0 $y1]
  verdict [expr {$lx % $grid == 0 && $ly % $grid == 0}] manufacturing_grid "[$inst getName] at $lx $ly"
  # the kit's SRAMs have their pins on the west edge of the LEF
  lappend pin_edges [list [expr {$orient eq "R0" ? $x0 : $x1}] [expr {$orient eq "R0" ? "west" : "east"}] $inst]
}
foreach edge $pin_edges {
  lassign $edge x side inst
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set facing 0
  foreach other $pin_edges {
    lassign $other ox oside oinst
    if {$oinst eq $inst || $oside eq $side} continue
    if {($side eq "west" && $ox < $x && $x - $ox < 15.0) || ($side eq "east" && $ox > $x && $ox - $x < 15.0)} { set facing 1 }
  }
  verdict $facing corridor "[$inst getName] faces its pin edge ($side) across a corridor"
}

# pins: sides of the die, clk_dsp at the southwest corner, no pin above the top layer
set top_level [[[ord::get_db_tech] findLayer $expect(top_layer)] getRoutingLevel]
proc bterm_side {bterm} {
  set box [$bterm getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  set distances [list west [expr {$x0 - $::die_x0}] east [expr {$::die_x1 - $x1}] south [expr {$y0 - $::die_y0}] north [expr {$::die_y1 - $y1}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}
foreach side {west east south} {
  set wrong {}
  set count 0
  foreach pattern $expect($side) {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      if {[bterm_side $bterm] ne $side} { lappend wrong [$bterm getName] }
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] pin_side "$count pins on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}
set clock [$block findBTerm clk_dsp]
lassign [box_um [$clock getBBox]] cx0 cy0 cx1 cy1
verdict [expr {$cx0 - $die_x0 < $expect(corner_reach) && $cy0 - $die_y0 < $expect(corner_reach)}] clock_pin \
  [format "clk_dsp at %.2f %.2f um" $cx0 $cy0]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
verdict [expr {[llength $high] == 0}] pin_layer "[llength $high] signal pins above $expect(top_layer)"

# routing layers: signals and clocks end at M7
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level > 0 && $max_level <= $top_level}] routing_layers "highest routing level $max_level"

if {[info exists ::env(TOP_CHECK_DAMAGED)]} {
  puts "check: the damaged floorplan has $faults faults"
  if {$faults == 0} {
    error "floorplan check: a damaged floorplan passed"
  }
} else {
  puts "check: $passes passed, $faults failed"
  if {$faults} {
    error "floorplan check: $faults faults"
  }
}
write_db $::env(STAGE_OUT)
