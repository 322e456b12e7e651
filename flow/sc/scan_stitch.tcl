# scan stitch: flops in four chains by place, each a U from the pin edge up one half of a strip and down the other
source flow/sc/common.tcl

load_stage ss
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# height of a band in which a chain runs east or west before it turns: 5 rows
set band [expr {int(5 * $sc_row_height * $dbu)}]

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# a run through the bands, north or south, turning at each band
proc snake {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {$direction eq "south"} { set row [expr {-$row}] }
    set east [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $east $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# the scan output port leaves its tie cell and takes the last flop's output
proc drive_port {block name net} {
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] in {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} && [llength [[$pin getNet] getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  $port connect $net
}

set flops [scan_flops $block]
set count [llength $flops]
set per_chain [expr {int(ceil(double($count) / $sc_scan_chains))}]
if {$per_chain > $sc_chain_max} { error "scan_stitch: $count flops need chains of $per_chain, over $sc_chain_max" }

set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $sc_scan_chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band north] [snake [lrange $strip $half end] $band south]]
  # a chain ends on no synchronizer's first stage
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  drive_port $block "scan_out\[$chain\]" $previous
  puts "scan_stitch: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# every scan input is now driven
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { error "scan_stitch: [$inst getName] has an open scan input" }
}
report_area
save_stage
