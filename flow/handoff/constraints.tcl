# hand-off constraints of one level, mode and corner: the committed SDC with the port budgets'
# clock arrival resolved to figures, so that it stands alone in a timer without the sign-off
# installation. The committed SDC is sourced as sign-off sources it (clock trees built, one corner,
# the layout's parasitics); each set_input_delay and set_output_delay that counts from a register
# clock pin is recorded, and its line is written again with that pin's arrival in the figure.
# The worst slack and the common path's credit through each port, under the committed SDC, go to a
# record beside the output, which the hand-off timing compares with its own.
# env: HANDOFF_SDC (committed SDC), HANDOFF_OUT (generated SDC), HANDOFF_PORTS (port record),
#      HANDOFF_CORNER (ss, tt or ff), HANDOFF_DB (final database), HANDOFF_SPEF (the level's
#      parasitics), HANDOFF_LIBS (macros' Liberty of the corner), HANDOFF_COMMIT (commit of the tree),
#      HANDOFF_SOURCE_COMMIT (last commit of the committed SDC); the kit's TECH_LEF, CELL_LEFS and
#      LIBS_<CORNER> as tools/tools.mk exports them

namespace eval handoff {
  variable sdc $::env(HANDOFF_SDC)
  variable out $::env(HANDOFF_OUT)
  variable corner $::env(HANDOFF_CORNER)
  # the generator's path as the header names it
  variable generator flow/handoff/constraints.tcl
  # decimals of a written figure, in ps
  variable digits 3
  # {line {kind side clock budget pin}...}: the delays that count from a register clock pin
  variable calls [dict create]
}

proc handoff::fail {text} {
  puts stderr "handoff constraints: FAIL $text"
  exit 1
}

proc handoff::figure {value} { format %.*f $::handoff::digits $value }

# the line of the committed SDC that made the call under way, or 0 outside it
proc handoff::sdc_line {} {
  variable sdc
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    if {[file normalize [dict get $frame file]] eq [file normalize $sdc]} { return [dict get $frame line] }
  }
  return 0
}

# set_input_delay and set_output_delay record the calls that name a reference pin, then run
proc handoff::wrap {kind} {
  rename ::set_${kind}_delay ::handoff::real_set_${kind}_delay
  proc ::set_${kind}_delay {args} [format {
    handoff::record %s $args
    uplevel 1 [list ::handoff::real_set_%s_delay {*}$args]
  } $kind $kind]
}

proc handoff::record {kind words} {
  variable calls
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} return
  set line [sdc_line]
  if {$line == 0} { fail "a $kind delay with a reference pin comes from outside [set ::handoff::sdc]" }
  set pin [lindex $words $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  set side [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "")}]
  if {$side eq ""} { fail "line $line: a $kind delay without -max or -min, which this generator can't resolve" }
  # the budget: the one number among the words before the ports
  set values {}
  foreach word [lrange $words 0 end-1] { if {[string is double -strict $word]} { lappend values $word } }
  if {[llength $values] != 1} { fail "line $line: no single budget among '[lrange $words 0 end-1]'" }
  dict lappend calls $line [list $kind $side $clock [lindex $values 0] $pin]
}

# early and late rise arrival of a clock at a pin, from the clock's rising edge, in ps
proc handoff::rise_arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# the arrival that a port delay adds, early and late, in ps: at the register clock pin, less the
# insertion up to the clock's own source, which a timer adds to every port delay of a generated
# clock (the divider gate's output); a clock on a port has none. {early late insertion_early insertion_late}
proc handoff::arrival {clock pin} {
  set sources [[lindex [get_clocks $clock] 0] sources]
  if {[llength $sources] != 1} { fail "$clock has [llength $sources] source pins; one is needed to count its insertion" }
  lassign [rise_arrival $clock $pin] early late
  lassign [rise_arrival $clock [lindex $sources 0]] source_early source_late
  return [list [expr {$early - $source_early}] [expr {$late - $source_late}] $source_early $source_late]
}

# the kit and the level's final layout at one corner, with its parasitics, as sign-off reads them
proc handoff::load {} {
  variable corner
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(HANDOFF_LIBS)] { read_liberty $lib }
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
}

# the committed SDC, sourced with the trees built; the parasitics read again after it, since an
# arrival asked for keeps each net's reduced model
proc handoff::constrain {} {
  variable sdc
  set ::clock_tree_built 1
  wrap input
  wrap output
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
}

# an input's data leaves the outside register at its clock's arrival (late for -max, early for
# -min); an output's is captured at it (early for -max, late for -min)
proc handoff::side_arrival {kind side early late} {
  expr {($kind eq "input") == ($side eq "max") ? $late : $early}
}

proc handoff::resolved {kind side budget early late} {
  set arrival [side_arrival $kind $side $early $late]
  expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}
}

# the line written again: "{*}$VAR -max BUDGET TARGET" becomes "-clock CLOCK -max FIGURE TARGET",
# with the sum above it
proc handoff::rewrite {text call early late} {
  lassign $call kind side clock budget pin
  set pattern {^(\s*)(set_(input|output)_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+(.+)\s+(\$\w+|\[get_ports [^]]+\])\s*$}
  if {![regexp $pattern $text -> indent command found_kind found_side expression target]} {
    fail "line not understood, so not resolved: $text"
  }
  if {$found_kind ne $kind || $found_side ne $side} { fail "line '$text' made a $kind -$side call" }
  set figure [figure [resolved $kind $side $budget $early $late]]
  set arrival [figure [side_arrival $kind $side $early $late]]
  set sign [expr {$kind eq "input" ? "+" : "-"}]
  return [list "$indent# $clock budget [figure $budget] $sign arrival $arrival" \
    "$indent$command -clock $clock -$side $figure $target"]
}

# every register clock pin named, with its arrivals: {pin {clock early late insertion_early insertion_late}}
proc handoff::arrivals {} {
  variable calls
  set found [dict create]
  dict for {line list} $calls {
    foreach call $list {
      lassign $call kind side clock budget pin
      set name [get_full_name $pin]
      if {![dict exists $found $name]} { dict set found $name [list $clock {*}[arrival $clock $pin]] }
    }
  }
  return $found
}

proc handoff::header {arrivals} {
  variable sdc
  variable corner
  variable generator
  set lines [list \
    "# GENERATED FILE: written by $generator (make handoff); do not edit" \
    "# source: $sdc, last changed at commit $::env(HANDOFF_SOURCE_COMMIT); tree at commit $::env(HANDOFF_COMMIT)" \
    "# corner: [string toupper $corner]; layout [file tail $::env(HANDOFF_DB)], parasitics [file tail $::env(HANDOFF_SPEF)]" \
    "# The port budgets count from the mean clock arrival at the registers. The source finds that" \
    "# arrival in the layout through a helper of the sign-off installation, which names the register" \
    "# clock pin nearest the mean. Here that pin's rise arrival at this corner is a figure in each budget:" \
    "# late for an input's -max and an output's -min, early for the others, each less the clock's" \
    "# insertion up to its own source, which the timer adds to a generated clock's port delays. In ps:"]
  dict for {pin value} $arrivals {
    lassign $value clock early late insertion_early insertion_late
    lappend lines "#   $clock at $pin: early [figure $early], late [figure $late]\
      (insertion to the clock's source [figure $insertion_early], [figure $insertion_late] taken off)"
  }
  lappend lines \
    "# A port's path loses the common clock path's credit past the clock's source that the reference" \
    "# pin gave it; the hand-off timing compares each port's slack less that credit." \
    "# Clocks are propagated at the end, as sign-off times the routed layout." ""
  return $lines
}

proc handoff::generate {} {
  variable sdc
  variable out
  variable calls
  set channel [open $sdc]
  set source [split [read $channel] \n]
  close $channel
  if {![dict size $calls]} { fail "$sdc has no port budget with a reference pin: nothing to resolve" }
  set arrivals [arrivals]
  set lines [header $arrivals]
  set number 0
  foreach text $source {
    incr number
    if {[regexp {^\s*source\s} $text]} {
      lappend lines "# (the sign-off helper is not read: the arrivals are figures below)"
      continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> clock]} {
      lappend lines "# (the arrival of $clock is a figure in each budget below)"
      continue
    }
    if {![dict exists $calls $number]} {
      lappend lines $text
      continue
    }
    set list [dict get $calls $number]
    # a line run more than once (in a loop) would need one figure a run
    if {[llength [lsort -unique [lmap each $list { lrange $each 0 3 }]]] != 1} { fail "line $number ran with several budgets" }
    set call [lindex $list 0]
    lassign [dict get $arrivals [get_full_name [lindex $call 4]]] -> early late
    lappend lines {*}[rewrite $text $call $early $late]
  }
  while {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  lappend lines "" "# hand-off: the clock trees are built" "set_propagated_clock \[all_clocks\]"
  set text [join $lines \n]
  foreach word {at_mean_arrival mean_clock_arrival reference_pin /opt/} {
    if {[string first $word $text] >= 0} { fail "the generated text still holds '$word'" }
  }
  file mkdir [file dirname $out]
  set channel [open $out.tmp w]
  puts $channel $text
  close $channel
  file rename -force $out.tmp $out
  puts "handoff constraints: [dict size $calls] budget lines resolved at [dict size $arrivals] register clock pins into $out"
}

# worst slack through each port under the committed SDC, with the common path's credit:
# "port NAME SIDE SLACK_PS CRPR_PS", or "port NAME SIDE none"
proc handoff::port_record {} {
  set channel [open $::env(HANDOFF_PORTS) w]
  puts $channel "# ports of [file tail $::env(HANDOFF_DB)] under $::handoff::sdc at [string toupper $::handoff::corner], with the sign-off helper"
  set sources {}
  foreach clock [all_clocks] { foreach pin [$clock sources] { lappend sources [get_full_name $pin] } }
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output} || $port in $sources} continue
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set end [lindex [find_timing_paths $where $object -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$end eq ""} {
        puts $channel "port $port $side none"
        continue
      }
      puts $channel "port $port $side [figure [sta::time_sta_ui [$end slack]]] [figure [sta::time_sta_ui [$end check_crpr]]]"
    }
  }
  close $channel
}

handoff::load
handoff::constrain
handoff::generate
handoff::port_record
