# ECO stage, procedures of both levels: the ECO list, the metal-only guard, supply straps, the nets
# that they displace, timing in sessions of their own, and the stage's report.
#
# The ECO list (flow/LEVEL/eco.list) holds one change a line, as a Tcl list; '#' starts a comment.
#   mode metal|all                          metal: only routing, vias and supply metal may change, and
#                                           every instance keeps its master, place and orientation
#   strap NET LAYER X WIDTH Y0 Y1 REASON    a vertical supply strap centred at X (um), with the grid's
#                                           own vias to the net's rails below and straps above
#   size INST MASTER REASON                 another master for a cell (all layers only)
#   move INST X Y REASON                    a cell to another place, in um (all layers only)
#   net NAME REASON                         a new signal net
#   gate ID KIND {PIN NET ...} REASON       one new gate on a free spare cell of KIND (spare_default_kinds
#                                           of flow/eco/spares.tcl, but dff): each listed input leaves its
#                                           cluster's tie net for NET, the output goes on its NET, inputs
#                                           not listed stay tied
#   loads FROM TO {INST/PIN ...} REASON     load pins moved from net FROM to net TO
# NET, FROM and TO name a net, or INST/PIN: the net on that pin. Net, gate and loads lines are metal
# changes (both modes). The spare of a gate is chosen by query: the free one of its kind nearest to the
# centroid of the other pins on the nets that the gate joins, after the listed load moves. Free: used by
# no earlier line, every input on its cluster's tie net, output open. Every line is checked before
# anything changes: an unknown net or pin, a kind with no free spare left, or a refused kind stops the
# stage with its reason.
# The stage times the routed database at SS and FF in both modes, fixes what is left (all layers: the
# router's repair; metal only: none by cells), and changes nothing when there is nothing to do.

# kinds that need a cell change, refused in metal-only mode
set eco_cell_kinds {size move}
# distance from a new supply shape within which a signal wire is taken up and routed again, um: twice
# the M4 to M7 end-of-line spacing of the kit's technology LEF, so that the router starts clean
set eco_clearance 0.05
# hold margin of the ECO's repair, ps: just under 0, so that the router's repair mends misses and pads
# no endpoint that meets hold (its help: a margin just under 0 leaves out the padding for coupling and
# variation, which put 372 hold buffers into the partition for one moved cell, runs record eco-01)
set eco_repair_hold_margin -0.001
# modes and corners timed, as sign-off times them
set eco_modes {func shift}
set eco_corners {ss ff}
# the spare cells' kinds, cells and names (spare_default_kinds, spare_name_parts)
source flow/eco/spares.tcl
# list kinds of a netlist change on spare cells: routing only, so allowed in both modes
set eco_netlist_kinds {net gate loads}
# prefix of the spare cells at both levels (flow/sc/place_repair.tcl, flow/top/place_repair.tcl)
set eco_spare_prefix spare
# spare kinds that a gate may not use, with the reason
set eco_refused_spare_kinds {dff {the stage does not stitch a spare flop into a scan chain}}

proc eco_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the list as {mode ITEMS}; a line that does not parse stops the stage
proc eco_read_list {file} {
  set mode ""
  set items {}
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    if {[catch {llength $line}]} { error "eco: $file:$number does not parse: $line" }
    set kind [lindex $line 0]
    set arity [dict create mode 2 strap 8 size 4 move 5 net 3 gate 5 loads 5]
    if {![dict exists $arity $kind] || [llength $line] != [dict get $arity $kind]} {
      error "eco: $file:$number: unknown change or wrong count of fields: $line"
    }
    if {$kind eq "mode"} {
      set mode [lindex $line 1]
      if {$mode ni {metal all}} { error "eco: $file:$number: mode must be metal or all" }
    } else {
      lappend items $line
    }
  }
  close $channel
  if {$mode eq ""} { error "eco: $file names no mode (metal or all)" }
  return [list $mode $items]
}

# metal-only mode: refuse the list before anything changes
proc eco_refuse_cells {mode items} {
  if {$mode ne "metal"} { return }
  foreach item $items {
    if {[lindex $item 0] in $::eco_cell_kinds} {
      error "eco: refused in metal-only mode, needs a cell change: $item"
    }
  }
}

# every instance: master, place, orientation and status
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# instance changes between two snapshots: {added removed changed}, each a list of lines
proc eco_instance_changes {before after} {
  set added {}
  set removed {}
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend added "$name [lindex $state 0]"
    } elseif {[dict get $before $name] ne $state} {
      lappend changed "$name [dict get $before $name] -> $state"
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { lappend removed "$name [lindex $state 0]" }
  }
  return [list $added $removed $changed]
}

# wire length of each routed signal net, dbu
proc eco_wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set lengths [$net getName] [$wire getLength] }
  }
  return $lengths
}

# the grid's own vias at a crossing of one of the net's straps of this layer and width with a lower
# or upper supply shape: {below above fills}, where below maps each lower layer to its via (the stack to
# the rails), above is the via to the layer above, and fills are the grid's fill rectangles of the stack
# (the generator fills the stack's M3 to one rectangle, the kit's RECTONLY rule), relative to its centre
proc eco_via_templates {net layer width} {
  set width_dbu [eco_dbu $width]
  set strap_x {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDX] == $width_dbu} {
        dict set strap_x [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
  set at [dict create]
  set fills_at [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getWireShapeType] eq "DRCFILL"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend fills_at "$x $y" [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] \
            [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { continue }
      lassign [$box getViaXY] x y
      if {![dict exists $strap_x $x]} { continue }
      dict lappend at "$x $y" [[$via getBottomLayer] getName] $via
    }
  }
  set layer_number [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set below ""
  set below_xy ""
  set above ""
  dict for {xy vias} $at {
    set lows [dict create]
    dict for {bottom via} $vias {
      if {[[[ord::get_db_tech] findLayer $bottom] getRoutingLevel] < $layer_number} { dict set lows $bottom $via }
    }
    if {[dict size $lows] > [dict size $below]} {
      set below $lows
      set below_xy $xy
    }
    if {$above eq "" && [dict exists $vias $layer]} { set above [dict get $vias $layer] }
  }
  if {$below eq "" || $above eq ""} {
    error "eco: no via template on $layer straps of [format %.3f $width] um for [$net getName]"
  }
  set fills [expr {[dict exists $fills_at $below_xy] ? [dict get $fills_at $below_xy] : {}}]
  return [list $below $above $fills]
}

# the net's supply shapes on a layer that a vertical strap from y0 to y1 at x crosses: {x y} centres
proc eco_crossings {net layer x y0 y1} {
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        lappend points [list $x $y]
      }
    }
  }
  return [lsort -unique $points]
}

proc eco_via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# a vertical strap with vias to the net's rails below and its straps above; returns the new shapes as
# {layer x0 y0 x1 y1} in dbu and counts of the vias
proc eco_strap {net_name layer x width y0 y1} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} { error "eco: $net_name is no supply net" }
  lassign [eco_via_templates $net $layer $width] below above fills
  set swire [lindex [$net getSWires] 0]
  set xc [eco_dbu $x]
  set half [expr {[eco_dbu $width] / 2}]
  set y0 [eco_dbu $y0]
  set y1 [eco_dbu $y1]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbSBox_create $swire $tech_layer [expr {$xc - $half}] $y0 [expr {$xc + $half}] $y1 STRIPE
  set shapes [list [list $layer [expr {$xc - $half}] $y0 [expr {$xc + $half}] $y1]]
  # the rails: the lowest layer of the stack below
  set rail_layer [lindex [lsort -command eco_by_level [dict keys $below]] 0]
  set rails [eco_crossings $net $rail_layer $xc $y0 $y1]
  foreach point $rails {
    lassign $point px py
    dict for {bottom via} $below {
      odb::dbSBox_create $swire $via $px $py STRIPE
      lappend shapes {*}[eco_via_boxes $via $px $py]
    }
    foreach fill $fills {
      lassign $fill fill_layer dx0 dy0 dx1 dy1
      set box [list [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}]]
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $fill_layer] {*}$box DRCFILL
      lappend shapes [list $fill_layer {*}$box]
    }
  }
  set upper [[[ord::get_db_tech] findRoutingLayer [expr {[$tech_layer getRoutingLevel] + 1}]] getName]
  set straps [eco_crossings $net $upper $xc $y0 $y1]
  foreach point $straps {
    lassign $point px py
    odb::dbSBox_create $swire $above $px $py STRIPE
    lappend shapes {*}[eco_via_boxes $above $px $py]
  }
  return [list $shapes [llength $rails] [llength $straps]]
}

proc eco_by_level {a b} {
  set tech [ord::get_db_tech]
  return [expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}]
}

# layers that a routed shape takes: its own, or a via's bottom and top
proc eco_shape_layers {shape} {
  if {![$shape isVia]} { return [list [[$shape getTechLayer] getName]] }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# signal nets with a wire within the clearance of a new shape on the same layer
proc eco_displaced_nets {shapes} {
  set margin [eco_dbu $::eco_clearance]
  set bloated {}
  lassign {1e18 1e18 -1e18 -1e18} ax0 ay0 ax1 ay1
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend bloated [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set ax0 [expr {min($ax0, $x0 - $margin)}]; set ay0 [expr {min($ay0, $y0 - $margin)}]
    set ax1 [expr {max($ax1, $x1 + $margin)}]; set ay1 [expr {max($ay1, $y1 + $margin)}]
  }
  set nets {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set box [$wire getBBox]
    if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} { continue }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      foreach layer [eco_shape_layers $shape] {
        foreach area $bloated {
          lassign $area area_layer x0 y0 x1 y1
          if {$area_layer eq $layer && [$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set hit 1
            break
          }
        }
        if {$hit} { break }
      }
    }
    if {$hit} { lappend nets $net }
  }
  return $nets
}

# timing of a saved database in sessions of their own: extraction, then each mode at each corner;
# SPARES (instance names) get the worst setup and hold slack of the paths through their output
proc eco_time {level db tag {spares {}}} {
  set dir [file join [file dirname $::stage_out] eco]
  file mkdir $dir
  set spef [file join $dir $tag.spef]
  set router $::env(ECO_ROUTER)
  eco_session [list ECO_LEVEL=$level ECO_DB=$db ECO_SPEF=$spef] [file join $dir $tag.extract.log] flow/eco/extract.tcl
  set jobs {}
  foreach mode $::eco_modes {
    foreach corner $::eco_corners {
      set out [file join $dir $tag.${mode}_$corner.dict]
      file delete -force $out
      lappend jobs [list [list ECO_LEVEL=$level ECO_DB=$db ECO_SPEF=$spef ECO_MODE=$mode ECO_CORNER=$corner ECO_OUT=$out \
        ECO_SPARES=$spares] \
        [file rootname $out].log $out]
    }
  }
  # the four scenes side by side; each runs at the thread count that ECO_ROUTER names
  set pids {}
  foreach job $jobs {
    lassign $job words log out
    lappend pids [exec env {*}$words {*}$router -log $log flow/eco/scene.tcl >& /dev/null &]
  }
  foreach pid $pids { eco_wait $pid }
  set figures [dict create]
  foreach job $jobs {
    lassign $job words log out
    if {![file exists $out]} { error "eco: timing scene wrote no figures: see $log" }
    set channel [open $out]
    set scene [read $channel]
    close $channel
    dict set figures [dict get $scene scene] $scene
  }
  return $figures
}

proc eco_session {words log script} {
  if {[catch {exec env {*}$words {*}$::env(ECO_ROUTER) -log $log $script >& /dev/null} message]} {
    error "eco: session $script failed: $message (see $log)"
  }
}

proc eco_wait {pid} {
  while {![catch {exec kill -0 $pid}]} { after 1000 }
}

# scenes that miss: setup, hold or a limit
proc eco_misses {figures} {
  set misses {}
  dict for {scene values} $figures {
    foreach side {setup hold} {
      if {[dict get $values $side count] > 0} { lappend misses "$scene $side [dict get $values $side count] endpoints, worst [dict get $values $side worst] ps" }
    }
    dict for {kind count} [dict get $values limits] {
      if {$count > 0} { lappend misses "$scene $kind $count violations" }
    }
  }
  return $misses
}

proc eco_table {channel before after} {
  puts $channel [format "%-12s %-6s %12s %12s %10s %10s" scene side "worst before" "worst after" "fail bef." "fail aft."]
  dict for {scene values} $before {
    foreach side {setup hold} {
      set late [expr {$after eq "" ? "-" : [dict get $after $scene $side worst]}]
      set late_count [expr {$after eq "" ? "-" : [dict get $after $scene $side count]}]
      puts $channel [format "%-12s %-6s %12s %12s %10s %10s" $scene $side [dict get $values $side worst] $late \
        [dict get $values $side count] $late_count]
    }
    dict for {kind count} [dict get $values limits] {
      set late [expr {$after eq "" ? "-" : [dict get $after $scene limits $kind]}]
      puts $channel [format "%-12s %-6s %12s %12s %10s %10s" $scene [string range $kind 0 5] - - $count $late]
    }
  }
}

# the changed cells legal again, every other cell held: unchanged cells are locked around the
# detailed placement and get their status back after it (the closing notes' ECO round)
proc eco_legalize {cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $cells || [$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# signal nets on the changed cells' pins, whose wires no longer reach them
proc eco_cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}

# the taken-up nets routed again: their wires go, the global router gives them new guides, and the
# detailed router goes on from the wires that are left; returns the router's count of violations
proc eco_route_nets {nets bottom top} {
  if {![llength $nets]} { return 0 }
  eco_reroute $nets
  if {[catch {eco_detailed_route $bottom $top} message]} {
    # the closing notes' ECO trap: the router stops on a pin without access point (DRT-1231) on a net
    # that was not touched; that net's wire goes too, and the route runs once more
    if {![regexp {DRT-1231|[Nn]o access point} $message]} { error $message }
    set more [eco_access_nets $message]
    if {![llength $more]} { error "eco: the router stopped on a pin without access point, on no pin of the database that its message names: $message" }
    puts "eco: the router stopped on a pin without access point; [llength $more] more nets taken up: [lmap net $more {$net getName}]"
    eco_reroute $more
    eco_detailed_route $bottom $top
  }
  return [detailed_route_num_drvs]
}

# nets whose wires go, with new guides from the incremental global route
proc eco_reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
}

proc eco_detailed_route {bottom top} {
  detailed_route -output_drc [stage_report drc.rpt] -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# the signal nets on the pins (INST/PIN) that a router message names
proc eco_access_nets {message} {
  set nets {}
  foreach word [regexp -all -inline {[^][\s,;:'"()]+/[^][\s,;:'"()]+} $message] {
    if {[catch {eco_find_iterm [string trimright $word .]} iterm]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  return [lsort -unique $nets]
}

# nothing to do: the stage's output is its input, file for file
proc eco_pass_through {} {
  foreach suffix {.odb .def .v} {
    file copy -force [file rootname $::stage_in]$suffix [file rootname $::stage_out]$suffix
  }
}

# ---- netlist changes on spare cells: net, gate and loads lines ----

# the list's net, gate and loads lines
proc eco_netlist_items {items} {
  set lines {}
  foreach item $items {
    if {[lindex $item 0] in $::eco_netlist_kinds} { lappend lines $item }
  }
  return $lines
}

# the pin INST/PIN (the instance's name may hold '/'; the pin's name follows the last one)
proc eco_find_iterm {ref} {
  set cut [string last / $ref]
  if {$cut < 1} { error "eco: unknown net or pin $ref" }
  set name [string range $ref 0 [expr {$cut - 1}]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: unknown net or pin $ref: no instance $name" }
  set iterm [$inst findITerm [string range $ref [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} { error "eco: unknown net or pin $ref: [[$inst getMaster] getName] has no such pin" }
  return $iterm
}

# the name of the net that REF names: a listed new net, a net of the database, or INST/PIN
proc eco_resolve {ref} {
  if {[info exists ::eco_plan_pins($ref)] || [[ord::get_db_block] findNet $ref] ne "NULL"} { return $ref }
  set net [[eco_find_iterm $ref] getNet]
  if {$net eq "NULL"} { error "eco: pin $ref is on no net" }
  return [$net getName]
}

proc eco_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {$ok} { return [list $x $y] }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the plan's view of a net: ::eco_plan_pins(NET) maps each pin on it to its point {X Y} (dbu), and
# ::eco_plan_driven(NET) is 1 where the net has a driver; read from the database at first use
proc eco_plan_net {name} {
  if {[info exists ::eco_plan_pins($name)]} { return }
  set net [[ord::get_db_block] findNet $name]
  set pins [dict create]
  set driven 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    dict set pins [eco_iterm_name $iterm] [eco_iterm_point $iterm]
    if {[$iterm isOutputSignal]} { set driven 1 }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { dict set pins PIN/[$bterm getName] [list $x $y] }
    if {[$bterm getIoType] in {INPUT INOUT}} { set driven 1 }
  }
  set ::eco_plan_pins($name) $pins
  set ::eco_plan_driven($name) $driven
}

# cell of a spare kind, or an error with the reason that the kind is refused or unknown
proc eco_spare_cell {id kind} {
  if {[dict exists $::eco_refused_spare_kinds $kind]} {
    error "eco: gate $id refused: kind $kind, since [dict get $::eco_refused_spare_kinds $kind]"
  }
  foreach entry [spare_default_kinds] {
    lassign $entry name cell count
    if {$name eq $kind && ![dict exists $::eco_refused_spare_kinds $name]} { return $cell }
  }
  error "eco: gate $id refused: unknown spare kind $kind"
}

# a spare is free where every input is on its cluster's tie net and its output is open
proc eco_spare_free {inst cluster} {
  set ties [list ${::eco_spare_prefix}_${cluster}_hi ${::eco_spare_prefix}_${cluster}_lo]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [$net getName] ni $ties} {
      return 0
    }
  }
  return 1
}

proc eco_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the free spare of KIND nearest to a point (dbu), not in USED: {inst cluster distance}, or {}
proc eco_nearest_spare {kind point used} {
  lassign $point px py
  set best {}
  foreach inst [spare_instances $::eco_spare_prefix] {
    lassign [spare_name_parts $::eco_spare_prefix [$inst getName]] cluster spare_kind n
    if {$spare_kind ne $kind || [$inst getName] in $used || ![eco_spare_free $inst $cluster]} { continue }
    lassign [eco_inst_centre $inst] x y
    set d [expr {hypot($x - $px, $y - $py)}]
    if {![llength $best] || $d < [lindex $best 2]} { set best [list $inst $cluster $d] }
  }
  return $best
}

# the new nets of the net lines; a name that the database holds already stops the stage
proc eco_plan_new_nets {items} {
  set names {}
  foreach item $items {
    if {[lindex $item 0] ne "net"} { continue }
    set name [lindex $item 1]
    if {[[ord::get_db_block] findNet $name] ne "NULL" || $name in $names} { error "eco: net $name exists: $item" }
    set ::eco_plan_pins($name) [dict create]
    set ::eco_plan_driven($name) 0
    lappend names $name
  }
  return $names
}

# a loads line: every pin must be a load on FROM; returns {FROM TO PINS REASON} with net names
proc eco_plan_loads {item} {
  lassign $item kind from_ref to_ref pins reason
  set from [eco_resolve $from_ref]
  set to [eco_resolve $to_ref]
  if {$from eq $to} { error "eco: loads from $from to itself: $item" }
  eco_plan_net $from
  eco_plan_net $to
  foreach ref $pins {
    set iterm [eco_find_iterm $ref]
    if {[$iterm isOutputSignal]} { error "eco: $ref is an output, no load: $item" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $from || ![dict exists $::eco_plan_pins($from) $ref]} {
      error "eco: $ref is no load of $from: $item"
    }
    dict set ::eco_plan_pins($to) $ref [dict get $::eco_plan_pins($from) $ref]
    dict unset ::eco_plan_pins($from) $ref
  }
  return [list $from $to $pins $reason]
}

# a gate line: its spare, chosen by query; returns a dict of the choice
proc eco_plan_gate {item used} {
  lassign $item kind id spare_kind pins reason
  set cell [eco_spare_cell $id $spare_kind]
  if {[llength $pins] % 2} { error "eco: gate $id: pins and nets do not pair: $item" }
  set master [spare_master $cell]
  set outputs 0
  set joined {}
  set nets {}
  foreach {pin ref} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} { error "eco: gate $id: $cell has no signal pin $pin" }
    set net [eco_resolve $ref]
    eco_plan_net $net
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
      if {$::eco_plan_driven($net)} { error "eco: gate $id: net $net has a driver already" }
    }
    lappend nets $pin $net
    if {$net ni $joined} { lappend joined $net }
  }
  if {$outputs != 1} { error "eco: gate $id: the output of $cell must be listed once: $item" }
  # the point: centroid of the pins on the nets that the gate joins
  set sx 0.0
  set sy 0.0
  set count 0
  foreach net $joined {
    dict for {name point} $::eco_plan_pins($net) {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
      incr count
    }
  }
  if {!$count} { error "eco: gate $id joins no placed pin: $item" }
  set point [list [expr {$sx / $count}] [expr {$sy / $count}]]
  set choice [eco_nearest_spare $spare_kind $point $used]
  if {![llength $choice]} { error "eco: gate $id refused: no free spare of kind $spare_kind left: $item" }
  lassign $choice inst cluster distance
  # the spare's pins join the plan's nets, for the gates after this one
  foreach {pin net} $nets {
    set iterm [$inst findITerm $pin]
    dict set ::eco_plan_pins($net) [eco_iterm_name $iterm] [eco_iterm_point $iterm]
    if {[$iterm isOutputSignal]} { set ::eco_plan_driven($net) 1 }
  }
  return [dict create id $id kind $spare_kind spare [$inst getName] cluster $cluster cell $cell \
    location [eco_inst_centre $inst] point $point distance $distance nets $nets reason $reason]
}

# every net, loads and gate line checked and planned before anything changes: {nets loads gates}
proc eco_plan {items} {
  array unset ::eco_plan_pins
  array unset ::eco_plan_driven
  set new_nets [eco_plan_new_nets $items]
  # loads first: a gate's point counts the loads moved onto a new net
  set loads {}
  foreach item $items {
    if {[lindex $item 0] eq "loads"} { lappend loads [eco_plan_loads $item] }
  }
  set gates {}
  set used {}
  foreach item $items {
    if {[lindex $item 0] ne "gate"} { continue }
    set gate [eco_plan_gate $item $used]
    lappend used [dict get $gate spare]
    lappend gates $gate
  }
  foreach name $new_nets {
    if {!$::eco_plan_driven($name)} { error "eco: new net $name has no driver" }
    if {[dict size $::eco_plan_pins($name)] < 2} { error "eco: new net $name has no load" }
  }
  return [list $new_nets $loads $gates]
}

# a pin onto another net; the database refuses to connect a dont_touch instance or net, so the flags of
# the instance and both nets are cleared around the connection and set again as they were
proc eco_reconnect {iterm net} {
  set objects [list [$iterm getInst] $net]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend objects $old }
  set flags [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $objects flag $flags { $object setDoNotTouch $flag }
  return $old
}

# the plan applied; returns the names of the changed nets: new nets, nets that gained or lost a pin
proc eco_apply_plan {plan report} {
  lassign $plan new_nets loads gates
  set block [ord::get_db_block]
  set changed $new_nets
  foreach item $new_nets {
    if {[odb::dbNet_create $block $item] eq "NULL"} { error "eco: net $item was not created" }
    puts $report "change: net $item"
  }
  foreach item $loads {
    lassign $item from to pins reason
    foreach ref $pins { eco_reconnect [eco_find_iterm $ref] [$block findNet $to] }
    lappend changed $from $to
    puts $report "change: loads $from -> $to: [join $pins {, }]; reason: $reason"
  }
  foreach gate $gates {
    set inst [$block findInst [dict get $gate spare]]
    foreach {pin net} [dict get $gate nets] {
      set old [eco_reconnect [$inst findITerm $pin] [$block findNet $net]]
      if {$old ne "NULL"} { lappend changed [$old getName] }
      lappend changed $net
    }
    lassign [dict get $gate location] x y
    lassign [dict get $gate point] px py
    puts $report [format "change: gate %s %s on %s (cluster %s, %s), centre (%.3f, %.3f) um, %.3f um from the point (%.3f, %.3f) um of the logic it joins; nets %s; reason: %s" \
      [dict get $gate id] [dict get $gate kind] [dict get $gate spare] [dict get $gate cluster] [dict get $gate cell] \
      [eco_um $x] [eco_um $y] [eco_um [dict get $gate distance]] [eco_um $px] [eco_um $py] [dict get $gate nets] \
      [dict get $gate reason]]
  }
  return [lsort -unique $changed]
}

# the scenes' slack through each used spare: a missing figure or a negative slack is a miss
proc eco_spare_misses {figures spares} {
  set misses {}
  dict for {scene values} $figures {
    foreach spare $spares {
      foreach side {setup hold} {
        set slack [expr {[dict exists $values spares $spare $side] ? [dict get $values spares $spare $side] : "none"}]
        if {![string is double -strict $slack]} {
          lappend misses "$scene $side: no timed path through $spare"
        } elseif {$slack < 0} {
          lappend misses "$scene $side through $spare: $slack ps"
        }
      }
    }
  }
  return $misses
}

proc eco_spare_table {channel figures spares} {
  puts $channel [format "%-12s %-20s %12s %12s" scene spare "setup ps" "hold ps"]
  dict for {scene values} $figures {
    foreach spare $spares {
      set row {}
      foreach side {setup hold} {
        lappend row [expr {[dict exists $values spares $spare $side] ? [dict get $values spares $spare $side] : "none"}]
      }
      puts $channel [format "%-12s %-20s %12s %12s" $scene $spare {*}$row]
    }
  }
}

# the stage: list, timing before, changes, routing, repair, timing after, guard and report.
# The level's script defines eco_load (kit, database, constraints, layers) and eco_route (the
# router's incremental route of the nets whose wires were taken up).
proc eco_run {level list_file} {
  lassign [eco_read_list $list_file] mode items
  eco_refuse_cells $mode $items
  # net, gate and loads lines: checked and their spares chosen on the database before anything changes
  set plan {}
  if {[llength [eco_netlist_items $items]]} {
    eco_load
    set plan [eco_plan [eco_netlist_items $items]]
  }
  set spares [lmap gate [lindex $plan 2] { dict get $gate spare }]
  set before [eco_time $level $::stage_in before]
  set misses [eco_misses $before]
  set report [open [stage_report eco.rpt] w]
  puts $report "ECO stage of $level: list $list_file, mode $mode, [llength $items] changes listed"
  puts $report "input $::stage_in"
  if {![llength $items] && ![llength $misses]} {
    eco_pass_through
    puts $report "nothing to fix: no change is listed and every scene meets setup, hold and the limits"
    puts $report "output: the input database, DEF and netlist, unchanged"
    eco_table $report $before ""
    close $report
    puts "eco: nothing to fix; the output is the input, unchanged"
    return
  }
  if {![llength $plan]} { eco_load }
  set snapshot [eco_snapshot]
  set lengths [eco_wire_lengths]
  set shapes {}
  set changed_cells {}
  foreach item $items {
    switch -- [lindex $item 0] {
      strap {
        lassign $item kind net layer x width y0 y1 reason
        lassign [eco_strap $net $layer $x $width $y0 $y1] new rails straps
        lappend shapes {*}$new
        puts $report "change: strap $net $layer at x $x um, $width um wide, y $y0 to $y1 um: $rails via stacks to the rails, $straps vias up; reason: $reason"
      }
      size {
        lassign $item kind name master reason
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "eco: no instance $name" }
        set old [[$inst getMaster] getName]
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} { error "eco: $name cannot take $master" }
        lappend changed_cells $inst
        puts $report "change: size $name $old -> $master; reason: $reason"
      }
      move {
        lassign $item kind name x y reason
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "eco: no instance $name" }
        $inst setLocation [eco_dbu $x] [eco_dbu $y]
        lappend changed_cells $inst
        puts $report "change: move $name to $x $y um; reason: $reason"
      }
    }
  }
  set displaced [eco_displaced_nets $shapes]
  set changed_nets {}
  if {[llength $plan]} {
    set changed_nets [eco_apply_plan $plan $report]
    set displaced [lsort -unique [concat $displaced [lmap name $changed_nets { [ord::get_db_block] findNet $name }]]]
  }
  if {[llength $changed_cells]} {
    eco_legalize $changed_cells
    set displaced [lsort -unique [concat $displaced [eco_cell_nets $changed_cells]]]
  }
  set violations [eco_route $displaced]
  if {$mode eq "all" && ([llength $misses] || [llength $changed_cells])} {
    puts $report "repair: the router's repair on extracted wires, for [expr {[llength $misses] ? [join $misses {; }] : "the changed cells"}]"
    eco_repair
    set violations [detailed_route_num_drvs]
  }
  set wiring [check_wiring]
  set after_snapshot [eco_snapshot]
  lassign [eco_instance_changes $snapshot $after_snapshot] added removed changed
  set after_lengths [eco_wire_lengths]
  set rerouted {}
  dict for {name length} $after_lengths {
    if {![dict exists $lengths $name] || [dict get $lengths $name] != $length} {
      lappend rerouted [format "%s %.3f -> %.3f um" $name [eco_um [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]] [eco_um $length]]
    }
  }
  save_stage
  set after [eco_time $level $::stage_out after $spares]
  set after_misses [concat [eco_misses $after] [eco_spare_misses $after $spares]]
  puts $report "nets changed by the list (new, or a pin gained or lost): [llength $changed_nets]"
  foreach name $changed_nets {
    puts $report [format "  changed net: %s routed %.3f um" $name \
      [eco_um [expr {[dict exists $after_lengths $name] ? [dict get $after_lengths $name] : 0}]]]
  }
  puts $report "nets taken up (near new supply metal, on a changed cell, or changed by the list): [llength $displaced]"
  foreach net $displaced { puts $report "  taken up: [$net getName]" }
  puts $report "nets whose wire changed: [llength $rerouted] (those taken up, and neighbours that the router moved to make way)"
  foreach line $rerouted { puts $report "  rerouted: $line" }
  puts $report "instances added [llength $added], removed [llength $removed], changed [llength $changed]"
  foreach line [concat $added $removed $changed] { puts $report "  instance: $line" }
  puts $report "wiring faults after routing: $wiring; router violations: $violations"
  eco_table $report $before $after
  if {[llength $spares]} {
    puts $report "worst slack of the paths through each used spare's output, after the change:"
    eco_spare_table $report $after $spares
  }
  set failed {}
  if {$mode eq "metal" && [llength [concat $added $removed $changed]]} {
    lappend failed "metal-only: [llength [concat $added $removed $changed]] instances changed"
  }
  if {$wiring > 0} { lappend failed "$wiring wiring faults" }
  if {$violations > 0} { lappend failed "$violations router violations (see [stage_report drc.rpt])" }
  if {[llength $after_misses]} { lappend failed {*}$after_misses }
  if {[llength $failed]} {
    puts $report "FAIL: [join $failed {; }]"
    close $report
    foreach suffix {.odb .def .v} { file delete -force [file rootname $::stage_out]$suffix }
    error "eco: [join $failed {; }] (see [stage_report eco.rpt] and the scenes' paths in [file join [file dirname $::stage_out] eco])"
  }
  puts $report "PASS: every scene meets setup, hold and the limits; [llength $rerouted] nets rerouted"
  close $report
  puts "eco: [llength $items] changes, [llength $rerouted] nets rerouted, instances +[llength $added] -[llength $removed] ~[llength $changed]"
}
