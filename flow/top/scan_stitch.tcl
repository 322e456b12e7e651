# scan stitch: the top's own flops in three clk_dsp chains and one hclk chain, each a snake along the spine
source flow/top/settings.tcl
source flow/top/plan.tcl

load_stage ss
set block [ord::get_db_block]
# height of a band in which a chain runs east or west before it turns: 5 rows
set band [um [expr {5 * 0.27}]]

# the port that clocks a pin, through buffers, inverters and clock gates; ::branch names the divider
# gate on the way (rtl/top_clk.sv), or the port itself
proc clock_root {iterm} {
  set net [$iterm getNet]
  set ::branch ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      if {$::branch eq ""} {
        set ::branch [[lindex $ports 0] getName]
      }
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {$::branch eq "" && [regexp {^u_clk\.u_(half|qtr)_gate} [$inst getName] -> which]} {
      set ::branch $which
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_flops {root} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $root} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $::branch]
  }
  return $flops
}

# a run through the bands, turning at each band
proc snake {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set east [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $east $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# the scan output port leaves its tie cell and takes the last flop's output
proc drive_port {name net} {
  set port [$::block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# the flops of a strip, one clock branch after the other: a scan input fed from another branch's
# tree needs hold buffers for the skew between the branches (R4 of the design review: 326 of the
# 415 failing scan inputs before repair took their data across branches), so a chain crosses from
# one branch to the next only once in each half of its strip
proc branch_runs {flops direction} {
  global band
  set order {}
  foreach branch {clk_dsp hclk half qtr} {
    set members [lsearch -all -inline -index 3 -exact $flops $branch]
    set order [concat $order [snake $members $band $direction]]
  }
  if {[llength $order] != [llength $flops]} {
    error "scan_stitch: [expr {[llength $flops] - [llength $order]}] flops are on no known clock branch"
  }
  return $order
}

# chains in strips from west to east, each up one half of its strip and down the other
proc stitch {flops chains} {
  global band plan
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  if {$per_chain > $plan(chain_max)} {
    error "scan_stitch: [llength $flops] flops need chains of $per_chain, over $plan(chain_max)"
  }
  set by_x [lsort -integer -index 1 $flops]
  foreach chain $chains {
    set strip [lrange $by_x 0 [expr {$per_chain - 1}]]
    set by_x [lrange $by_x $per_chain end]
    set half [expr {[llength $strip] / 2}]
    set order [concat [branch_runs [lrange $strip 0 [expr {$half - 1}]] north] [branch_runs [lrange $strip $half end] south]]
    # a chain ends on no synchronizer's first stage
    if {[string match *stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    drive_port "scan_out\[$chain\]" $previous
    puts "scan_stitch: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

set dsp [scan_flops clk_dsp]
set bus [scan_flops hclk]
set all 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr all
  }
}
if {[llength $dsp] + [llength $bus] != $all} {
  error "scan_stitch: [expr {$all - [llength $dsp] - [llength $bus]}] scan flops are clocked by neither clk_dsp nor hclk"
}
stitch $dsp $plan(scan_chains_dsp)
stitch $bus $plan(scan_chains_hclk)

foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has an open scan input"
  }
}
report_area
save_stage
