# Spare cells on a placed level: inserts the spares of flow/eco/spares.tcl into a placed database,
# legalizes them, checks them and writes the result (DEF, netlist, report) to the stage output's folder.
# Run by tests/spares/run.sh in the router, with the stage environment of the level and:
#   SPARES_LEVEL   sc or top
#   SPARES_SHARE   share of the level's cell area given to spare_insert
#   SPARES_LIMIT   share that the area check holds them to (the requirement: at most 0.01)
#   SPARES_DAMAGE  none, or a fault put in after the insertion, which the checks must refuse:
#                  load (an inverter's output drives a buffer's input), scan (a flop's SI on a
#                  design net), bunch (every spare put at one cluster's place before legalizing)
#   TOP_STORE_MASTER  the top's tap store, over the settings' plan(store_master) (default: the settings')
# Each check prints 'check NAME: PASS|FAIL figures'; the run ends 'SPARES PASS' or fails.

set level $::env(SPARES_LEVEL)
if {$level eq "sc"} {
  source flow/sc/common.tcl
  read_kit ss
} elseif {$level eq "top"} {
  source flow/top/settings.tcl
  if {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne ""} {
    set plan(store_master) $::env(TOP_STORE_MASTER)
  }
  read_views ss
} else {
  error "spares test: level $level is neither sc nor top"
}
read_db $::env(STAGE_IN)
source flow/eco/spares.tcl

set prefix spare
set share $::env(SPARES_SHARE)
set limit $::env(SPARES_LIMIT)
set damage $::env(SPARES_DAMAGE)
set block [ord::get_db_block]
set failures {}

proc check {name ok figures} {
  puts "check $name: [expr {$ok ? {PASS} : {FAIL}}] $figures"
  if {!$ok} { lappend ::failures $name }
}

set inserted [spare_insert $prefix $share {}]

# faults the checks must refuse
switch -- $damage {
  none {}
  load {
    set driver [$block findInst ${prefix}_0_inv0]
    set load [$block findInst ${prefix}_0_buf0]
    set net [odb::dbNet_create $block ${prefix}_damage_load]
    foreach inst [list $driver $load] { $inst setDoNotTouch 0 }
    [[$load findITerm A] getNet] setDoNotTouch 0
    [$load findITerm A] disconnect
    [$load findITerm A] connect $net
    [$driver findITerm Y] connect $net
    spare_protect $prefix
    puts "damage: ${prefix}_0_inv0/Y drives ${prefix}_0_buf0/A"
  }
  scan {
    set flop [$block findInst ${prefix}_0_dff0]
    set design_flop ""
    foreach inst [$block getInsts] {
      if {[$inst findITerm SI] ne "NULL" && [llength [spare_name_parts $prefix [$inst getName]]] == 0} {
        set design_flop $inst
        break
      }
    }
    [[$flop findITerm SI] getNet] setDoNotTouch 0
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [[$design_flop findITerm SI] getNet]
    spare_protect $prefix
    puts "damage: ${prefix}_0_dff0/SI on [[[$design_flop findITerm SI] getNet] getName], the SI net of [$design_flop getName]"
  }
  bunch {
    set anchor [$block findInst ${prefix}_0_inv0]
    foreach inst [spare_instances $prefix] { $inst setLocation {*}[$anchor getLocation] }
    puts "damage: every spare at the place of ${prefix}_0_inv0"
  }
  default { error "spares test: unknown damage $damage" }
}

# legal places: the stage's detailed placement, then the placement check
detailed_placement
set legal [expr {![catch {check_placement -verbose} message]}]
check legal $legal [expr {$legal ? "check_placement clean after detailed_placement" : $message}]

set spares [spare_instances $prefix]
set kinds [spare_default_kinds]

# 1. each cluster holds each kind's count, its two ties, all PLACED
set clusters [dict create]
foreach inst $spares {
  lassign [spare_name_parts $prefix [$inst getName]] cluster kind n
  dict lappend clusters $cluster $inst
}
set bad {}
dict for {cluster insts} $clusters {
  set counts [dict create]
  foreach inst $insts {
    set kind [lindex [spare_name_parts $prefix [$inst getName]] 1]
    dict incr counts "$kind [[$inst getMaster] getName]"
    if {[$inst getPlacementStatus] ne "PLACED"} { lappend bad "[$inst getName] [$inst getPlacementStatus]" }
  }
  set expected [dict create]
  foreach item $kinds { lassign $item kind cell count; dict set expected "$kind $cell" $count }
  dict for {level tie} [spare_tie_cells] { dict set expected "tie$level [lindex $tie 0]" 1 }
  foreach key [lsort -unique [concat [dict keys $counts] [dict keys $expected]]] {
    set have [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : 0}]
    if {$have != $want} { lappend bad "cluster $cluster: $have of $key, $want expected" }
  }
}
check kinds [expr {![llength $bad] && [dict size $clusters] == [dict get $inserted clusters]}] \
  "[dict size $clusters] clusters of [llength $kinds] kinds and 2 ties, [llength $spares] cells[expr {[llength $bad] ? {; } : {}}][join [lrange $bad 0 4] {; }]"

# 2. every input of a spare gate or flop is on a net driven by its own cluster's tie and by nothing else;
# 3. every output is open: no net, or a net with no other pin and no port;
# 4. no spare in a scan chain: SI, SE and CLK on the cluster's tie nets, QN open (covered by 2 and 3,
#    counted apart); 5. dont_touch on gates and ties, not on flops; 6. supply pins connected
set inputs 0
set outputs 0
set scan_pins 0
set bad_in {}
set bad_out {}
set bad_scan {}
set bad_touch {}
set bad_supply {}
foreach inst $spares {
  lassign [spare_name_parts $prefix [$inst getName]] cluster kind n
  set master [$inst getMaster]
  set flop [$master isSequential]
  if {[$inst isDoNotTouch] == $flop} { lappend bad_touch "[$inst getName] dont_touch [$inst isDoNotTouch]" }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} { lappend bad_supply "[$inst getName]/$pin" }
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      set ok 0
      if {$net ne "NULL" && [$net getName] in [list ${prefix}_${cluster}_hi ${prefix}_${cluster}_lo]} {
        set drivers {}
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [[$other getInst] getName] }
        }
        set tie ${prefix}_${cluster}_tie[string range [$net getName] end-1 end]0
        set ok [expr {$drivers eq [list $tie] && [llength [$net getBTerms]] == 0}]
      }
      if {!$ok} { lappend bad_in "[$inst getName]/$pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}]" }
      if {$pin in {SI SE CLK}} {
        incr scan_pins
        if {!$ok} { lappend bad_scan "[$inst getName]/$pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}]" }
      }
    } elseif {[$mterm getIoType] eq "OUTPUT" && ![string match tie* $kind]} {
      incr outputs
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend bad_out "[$inst getName]/$pin drives [expr {[llength [$net getITerms]] - 1}] pins on [$net getName]"
        if {$flop} { lappend bad_scan "[$inst getName]/$pin drives [$net getName]" }
      }
    }
  }
}
check inputs_tied [expr {![llength $bad_in]}] "$inputs inputs, [llength $bad_in] not on their cluster's tie[expr {[llength $bad_in] ? {: } : {}}][join [lrange $bad_in 0 4] {; }]"
check outputs_open [expr {![llength $bad_out]}] "$outputs outputs, [llength $bad_out] with a load[expr {[llength $bad_out] ? {: } : {}}][join [lrange $bad_out 0 4] {; }]"
check no_scan [expr {![llength $bad_scan]}] "$scan_pins flop SI, SE and CLK pins, [llength $bad_scan] off the ties or with a load[expr {[llength $bad_scan] ? {: } : {}}][join [lrange $bad_scan 0 4] {; }]"
check dont_touch [expr {![llength $bad_touch]}] "[llength $bad_touch] spares with dont_touch wrong[expr {[llength $bad_touch] ? {: } : {}}][join [lrange $bad_touch 0 4] {; }]"
check supply [expr {![llength $bad_supply]}] "[llength $bad_supply] supply pins open[expr {[llength $bad_supply] ? {: } : {}}][join [lrange $bad_supply 0 4] {; }]"

# 7. area: at most the limit's share of the level's cell area without the spares
set area [spare_area $prefix]
set level_area [spare_level_cell_area $prefix]
check area [expr {$area <= $limit * $level_area}] \
  [format "%.2f um2 of %.1f um2 cell area (%.3f%%), limit %.2f%%" $area $level_area [expr {100 * $area / $level_area}] [expr {100 * $limit}]]

# 8. spread: the placeable points (sampled every 2 um) each go to their nearest cluster; no cluster
# serves more than twice its even share of them, so that no part of the placeable area is left to a
# few clusters. The farthest point from its cluster, the nearest-neighbour distances and the clusters'
# box against the placeable box are printed as the figures of the spread
set pitch [dict get $inserted pitch]
set centres [spare_cluster_centres $prefix]
set samples [spare_samples [spare_rows] [spare_obstacles] 2.0]
set served [lrepeat [llength $centres] 0]
set farthest 0.0
set xs {}
set ys {}
foreach point $samples {
  set x [spare_um [lindex $point 0]]
  set y [spare_um [lindex $point 1]]
  lappend xs $x
  lappend ys $y
  set best Inf
  set k 0
  set i 0
  foreach centre $centres {
    set d [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
    if {$d < $best} { set best $d; set k $i }
    incr i
  }
  lset served $k [expr {[lindex $served $k] + 1}]
  set farthest [expr {max($farthest, $best)}]
}
set spread [spare_report $prefix]
set n [llength $centres]
set most [expr {$n && [llength $samples] ? [tcl::mathfunc::max {*}$served] * $n / double([llength $samples]) : Inf}]
set least [expr {$n && [llength $samples] ? [tcl::mathfunc::min {*}$served] * $n / double([llength $samples]) : 0}]
check spread [expr {$n > 0 && $most <= 2.0}] \
  [format "%d clusters over %d placeable points: most served %.2f, least %.2f of an even share (at most 2); farthest point %.1f um from its cluster, nominal pitch %.1f um; nearest neighbours min %.1f, mean %.1f, max %.1f um; clusters' box (%.1f, %.1f) to (%.1f, %.1f) um, placeable box (%.1f, %.1f) to (%.1f, %.1f) um" \
    $n [llength $samples] $most $least $farthest $pitch {*}[dict get $spread nearest] {*}[dict get $spread bbox] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
if {[llength $failures]} {
  puts "SPARES FAIL: [join $failures {, }]"
  exit 1
}
puts "SPARES PASS: [dict get $inserted clusters] clusters, [llength $spares] cells, [format %.2f $area] um2"
