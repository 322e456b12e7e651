# power grid: M6 to M9 over the whole die, joining the partitions' M5 pins from M6;
# rails, M5 and a macro grid on M5 for the SRAMs in the spine
source flow/top/settings.tcl
source flow/top/plan.tcl

load_stage ss

# straps in um (width, pitch, offset); via cut pitches from the closing notes (V6 spacing 45 nm, V8
# 57 nm). Sizes from the drop estimate below (runs record top-pr-04, grid study): M7 at 5.4 um
# puts a strap over every 8.36 um history macro (10.8 um left some with none: 1.00% to 0.68%); M8
# and M9 carry no signal here, and 2.0 um is the deck's widest (M8.W.5, M9.W.5) with the 1.0 um
# spacing of long wires (M8.S.8) at a 6.48 um pitch; the history macros' M5 at 1.08 um as the tap store's
set grid(rail_width) 0.018
set grid(m5) {0.12 5.4 0.3}
set grid(m6) {0.288 5.4 0.513}
set grid(m7) {0.544 5.4 1.35}
set grid(m8) {2.0 6.48 1.62}
set grid(m9) {2.0 6.48 1.62}
set grid(sram_m5) {0.216 1.08 0.54}
set grid(tap_sram_m5) {0.216 1.08 0.54}
set grid(cut_pitch_m6_m7) 0.078
set grid(cut_pitch_m8_m9) 0.114

proc strap {grid_name layer values} {
  lassign $values width pitch offset
  add_pdn_stripe -grid $grid_name -layer $layer -width $width -pitch $pitch -offset $offset
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own grid; its M9 straps are the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $grid(rail_width) -followpins
strap top M5 $grid(m5)
strap top M6 $grid(m6)
strap top M7 $grid(m7)
strap top M8 $grid(m8)
strap top M9 $grid(m9)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $grid(cut_pitch_m6_m7)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $grid(cut_pitch_m8_m9)

# partitions: their M5 supply pins meet the top's M6 straps; the spine's M5 straps stop short of
# the pin edges, so that every partition pin can leave on M5 (a strap over a pin left it no way out)
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tceq_sc} \
  -halo [list 0 $plan(pin_edge_clearance) 0 $plan(pin_edge_clearance)]
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: M4 supply pins crossed by M5 straps; the tap store draws twice a history macro's power
define_pdn_grid -name history_srams -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo 0
strap history_srams M5 $grid(sram_m5)
add_pdn_connect -grid history_srams -layers {M4 M5}
add_pdn_connect -grid history_srams -layers {M5 M6}
define_pdn_grid -name tap_sram -voltage_domains CORE -macro -cells [list $plan(store_master)] -halo 0
strap tap_sram M5 $grid(tap_sram_m5)
add_pdn_connect -grid tap_sram -layers {M4 M5}
add_pdn_connect -grid tap_sram -layers {M5 M6}

# bumps of the chip above the block: 16 um pads, a rail's nearest pads 50 um apart
set bump(pitch) 50.0
set bump(pad) 16.0
set bump(point_step) 4.0
# planning powers at TT in mW: the requirements' array power of each SRAM (sign-off's macro_mw), plus
# its Liberty clock-pin energy, 1.345 pJ an edge (2.69 pJ a cycle), at clk_half's rate on each
# clock pin (two on a history macro, one on the tap store); the partition until its own run gives one
set sram(clock_pin_mw) [expr {2 * 1.345e-12 * $plan(sram_clock_mhz) * 1e6 * 1e3}]
set power(fakeregfile_64x64) [expr {1.5 + 2 * $sram(clock_pin_mw)}]
set power($plan(store_master)) [expr {$plan(store_mw) + $sram(clock_pin_mw)}]
set power(tceq_sc) [expr {[info exists ::env(TOP_SC_MW)] ? $::env(TOP_SC_MW) : 15.0}]
# sheet resistance of each layer in ohm/sq, for the drop estimate: the platform's RC file gives ohm/um
# at the layer's minimum width (M1: 70.4 ohm/um x 0.018 um = 1.27 ohm/sq); it has no M8 and M9, which
# take M7's. Vias in ohm a cut, from the same file (V8 also for V9)
set grid(sheet_ohms) {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set grid(via_ohms) {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# pads on a checkerboard, centred on the die: a rail's nearest pads the pitch apart, VDD where the indices add up even
proc bump_centres {net} {
  global bump
  lassign [die_box] x0 y0 x1 y1
  set step [expr {$bump(pitch) / sqrt(2.0)}]
  set columns [expr {int(($x1 - $x0 - $bump(pad)) / $step) + 1}]
  set rows [expr {int(($y1 - $y0 - $bump(pad)) / $step) + 1}]
  set left [expr {($x0 + $x1 - ($columns - 1) * $step) / 2}]
  set bottom [expr {($y0 + $y1 - ($rows - 1) * $step) / 2}]
  set parity [expr {$net eq "VDD" ? 0 : 1}]
  set centres {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 == $parity} {
        lappend centres [list [expr {$left + $i * $step}] [expr {$bottom + $j * $step}]]
      }
    }
  }
  return $centres
}

# points on the net's M9 straps under each pad, for sign-off's power sources
proc source_points {net} {
  global bump
  set points {}
  set half [expr {$bump(pad) / 2}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      foreach centre [bump_centres $net] {
        lassign $centre cx cy
        if {abs($x - $cx) > $half} {
          continue
        }
        for {set y [expr {$cy - $half}]} {$y <= $cy + $half} {set y [expr {$y + $bump(point_step)}]} {
          if {$y >= [to_um [$wire yMin]] && $y <= [to_um [$wire yMax]]} {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  return $points
}

proc write_sources {net} {
  global bump
  set vsrc [open [stage_report $net.vsrc] w]
  foreach centre [bump_centres $net] {
    lassign $centre x y
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump(pad) [expr {$net eq "VDD" ? 0.7 : 0.0}]]
  }
  close $vsrc
  set toml [open [stage_report $net.sources.toml] a]
  set entries {}
  foreach point [source_points $net] {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $toml "sources.$net = \[[join $entries {, }]\]"
  close $toml
  return [llength $entries]
}

# pdngen ends an SRAM's M5 straps at their outermost via and leaves the macro's first and last M4
# supply stripes joined only near one end (the tap store's: 3 vias over 33 um, which alone read 1.0%
# of drop at the stripe's far end). Each M5 strap that crosses a stripe's span but stops short of it
# is extended onto it and joined by the grid's own M4-M5 via.
proc pin_stripes {inst net_name} {
  set stripes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M4"} {
        continue
      }
      set box [$geometry getBox]
      $transform apply $box
      lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $stripes
}

proc join_pin_stripes {master_name} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [master_insts $master_name] {
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]; set y0 [$bbox yMin]; set x1 [$bbox xMax]; set y1 [$bbox yMax]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set straps {}
      set via NULL
      set swire NULL
      foreach wire_set [$net getSWires] {
        foreach box [$wire_set getWires] {
          if {[$box isVia]} {
            set block_via [$box getBlockVia]
            if {$block_via eq "NULL" || [[$block_via getBottomLayer] getName] ne "M4"} {
              continue
            }
            lassign [$box getViaXY] vx vy
            if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1} {
              set via $block_via
              set swire $wire_set
            }
          } elseif {[[$box getTechLayer] getName] eq "M5" && [$box xMin] >= $x0 && [$box xMax] <= $x1
                    && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {$via eq "NULL"} {
        continue
      }
      foreach stripe [pin_stripes $inst $net_name] {
        lassign $stripe sx0 sy0 sx1 sy1
        set sy [expr {($sy0 + $sy1) / 2}]
        foreach strap $straps {
          lassign $strap tx0 ty0 tx1 ty1
          set tx [expr {($tx0 + $tx1) / 2}]
          if {$tx < $sx0 || $tx > $sx1 || ($sy >= $ty0 && $sy <= $ty1)} {
            continue
          }
          if {$sy < $ty0} {
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $tx0 $sy0 $tx1 $ty0 STRIPE
          } else {
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $tx0 $ty1 $tx1 $sy1 STRIPE
          }
          odb::dbSBox_create $swire $via $tx $sy STRIPE
          incr added
        }
      }
    }
  }
  return $added
}

proc set_planning_powers {} {
  global power
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists power($master)]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power($master) * 1e-3}]
    }
  }
}

pdngen
foreach master [sram_masters] {
  puts "pdn: $master: [join_pin_stripes $master] vias added on supply stripes that had none"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage

proc set_sheet_resistances {} {
  global grid
  set tech [ord::get_db_tech]
  foreach {layer ohms} [concat $grid(sheet_ohms) $grid(via_ohms)] {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# static drop estimate with the planning powers, fed at the pads
set_sheet_resistances
set_planning_powers
foreach net {VDD VSS} {
  file delete -force [stage_report $net.sources.toml]
  set count [write_sources $net]
  puts "pdn: $net: [llength [bump_centres $net]] pads, $count source points on M9"
  analyze_power_grid -net $net -vsrc [stage_report $net.vsrc] -voltage_file [stage_report $net.voltage.csv]
}
