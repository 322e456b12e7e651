# ECO stage: one timing scene in a session of its own, as sign-off times one corner at a time (the
# closing notes: with several corners in one session a divided clock takes the slow corner's latency
# at the fast one too). A level's database and its extracted wires, one mode's committed constraints,
# one corner's libraries; writes the figures as a Tcl dict and the worst paths.
# env: ECO_LEVEL (sc or top), ECO_MODE (func or shift), ECO_CORNER (ss or ff), ECO_DB, ECO_SPEF,
#      ECO_OUT (the dict), ECO_SPARES (used spare cells, may be empty: the worst setup and hold slack of
#      the paths through each one's output, or none where no timed path runs through it), and the
#      level's own environment (kit, views)
set level $::env(ECO_LEVEL)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set ::clock_tree_built 1

# endpoints listed in the figures, worst first, for each side
set endpoint_list_max 50

proc load_scene {} {
  global level mode corner
  if {$level eq "sc"} {
    read_kit $corner
  } else {
    read_views $corner
  }
  read_db $::env(ECO_DB)
  # the wires before the constraints, as sign-off reads them: the port budgets count from the mean
  # clock arrival of the extracted tree
  read_spef $::env(ECO_SPEF)
  read_sdc constraints/tceq_$level.$mode.sdc
  set_propagated_clock [all_clocks]
  # constraints read last, for the stage's refusal test only (a tightened limit must be counted)
  if {[info exists ::env(ECO_EXTRA_SDC)]} { read_sdc $::env(ECO_EXTRA_SDC) }
}

# failing endpoints of one side: count, worst slack, total, and the first ones with their slack
proc failing {side} {
  set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set total 0.0
  set names {}
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set total [expr {$total + $slack}]
    if {[llength $names] < 2 * $::endpoint_list_max} {
      lappend names [get_full_name [$path pin]] [format %.1f $slack]
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  return [dict create count [llength $paths] worst [format %.1f $worst] total [format %.1f $total] endpoints $names]
}

# slew, capacitance and fanout: Liberty's limits and the constraints', counted by the timer
proc limit_violations {} {
  set file [file rootname $::env(ECO_OUT)].limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {\(VIOLATED\)\s*$} $line]} {
      dict incr counts $kind
    }
  }
  close $channel
  return $counts
}

# worst setup and hold slack (ps) through the output of each used spare, {SPARE {setup S hold H}}; its
# paths go to the file of ECO_OUT's root name with .spares.rpt
proc spare_paths {} {
  set figures [dict create]
  if {![info exists ::env(ECO_SPARES)]} { return $figures }
  set file [file rootname $::env(ECO_OUT)].spares.rpt
  file delete -force $file
  foreach name $::env(ECO_SPARES) {
    set pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"]
    foreach side {max min} key {setup hold} {
      set slack none
      if {[llength $pin] == 1} {
        set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} { set slack [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] }
        report_checks -path_delay $side -through $pin -fields {slew cap fanout} -digits 1 >> $file
      }
      dict set figures $name $key $slack
    }
  }
  return $figures
}

if {$level eq "sc"} {
  set ::env(STAGE_OUT) $::env(ECO_OUT)
  set ::env(STAGE_IN) $::env(ECO_DB)
  source flow/sc/common.tcl
} else {
  set ::env(STAGE_OUT) $::env(ECO_OUT)
  set ::env(STAGE_IN) $::env(ECO_DB)
  source flow/top/settings.tcl
}
load_scene
set figures [dict create scene ${mode}_$corner setup [failing max] hold [failing min] limits [limit_violations] \
  spares [spare_paths]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file rootname $::env(ECO_OUT)].paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> [file rootname $::env(ECO_OUT)].paths.rpt
set channel [open $::env(ECO_OUT) w]
puts $channel $figures
close $channel
puts "eco scene ${mode}_$corner: setup [dict get $figures setup worst] ps ([dict get $figures setup count] failing), hold [dict get $figures hold worst] ps ([dict get $figures hold count] failing), limits [dict get $figures limits]"
