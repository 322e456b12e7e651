# hand-off constraints of one level, mode and corner: the committed SDC with the port budgets'
# clock arrival resolved to figures, so that it stands alone in a timer without the sign-off
# installation. The committed SDC is sourced as sign-off sources it (clock trees built, one corner,
# the layout's parasitics); each set_input_delay and set_output_delay that counts from a register
# clock pin is recorded, and its line is written again with that pin's arrival in the figure.
# The worst slack and the common path's credit through each port, under the committed SDC, go to a
# record beside the output, which the hand-off timing compares with its own.
#
# Values in force. The session that sourced the committed SDC holds the values in force (a speed
# grade's core period among them). The output tests nothing outside the file: every value that the
# session computed is a figure, by this rule:
#   1. a top-level "set NAME VALUE" whose value is a number once the SDC is sourced is written
#      "set NAME FIGURE" at its first set; its later top-level sets become comments;
#   2. an "if" block, and the comment lines directly above it, become one comment naming the
#      figures that it set; it may hold "set" commands of the variables of item 1 alone;
#   3. in create_clock, create_generated_clock, set_clock_uncertainty, set_clock_latency,
#      set_max_delay, set_min_delay, set_input_delay and set_output_delay, each "[expr ...]" word
#      is written as the figure that the call received;
#   4. every other line is copied as it stands.
# The generator fails on a construct that the rule does not cover: a variable of item 1 written
# elsewhere (a loop, incr, append, lappend, unset, an "if" without its top-level set) or read by a
# copied line between its first and last set; an "if" with another command; a command of item 3 in
# a loop or "if", with a word "{*}", or with a "$NAME" word whose value is a number not written by
# item 1; an "[expr ...]" word in any other command; any "::env", "env(" or "info exists" left in
# the output; a command that runs more than once with other values.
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
  # item 3 of the rule: the commands whose "[expr ...]" words are written as figures
  variable figure_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_max_delay set_min_delay set_input_delay set_output_delay}
  # {line {{command words}...}}: each call of those commands from the committed SDC, as received
  variable received [dict create]
  # {pin {clock early late insertion_early insertion_late}}: the register clock pins' arrivals
  variable arrivals [dict create]
  # {name {first last ...}}: the lines of the committed SDC that write each variable of item 1
  variable spans [dict create]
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

# the commands of item 3 record each call from the committed SDC, then run; set_input_delay and
# set_output_delay also record the calls that name a reference pin
proc handoff::wrap {command} {
  if {[info commands ::$command] eq ""} { fail "the timer has no $command" }
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    handoff::receive %s $args
    uplevel 1 [list ::handoff::real_%s {*}$args]
  } $command $command]
}

proc handoff::receive {command words} {
  variable received
  switch -- $command {
    set_input_delay { record input $words }
    set_output_delay { record output $words }
  }
  set line [sdc_line]
  if {$line != 0} { dict lappend received $line [list $command $words] }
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
  foreach command $::handoff::figure_commands { wrap $command }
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
    "# Every value that the committed SDC computes, a speed grade's core period among them, is the" \
    "# figure that this session held (the rule is in the generator's header): the file tests no setting." \
    "# Clocks are propagated at the end, as sign-off times the routed layout." ""
  return $lines
}

# a value in force as written: at most $digits decimals, no trailing zeros ("1110", "37.5")
proc handoff::number {value} {
  set text [format %.*f $::handoff::digits $value]
  regsub {\.?0+$} $text "" text
  return $text
}

# the committed SDC's commands, each {first_line last_line text}
proc handoff::commands {source} {
  variable sdc
  set found {}
  set text ""
  set number 0
  foreach line $source {
    incr number
    if {$text eq ""} { set first $number; set text $line } else { append text \n $line }
    if {[info complete $text\n]} {
      lappend found [list $first $number $text]
      set text ""
    }
  }
  if {$text ne ""} { fail "$sdc line $first: a command without its end" }
  return $found
}

# the words of a command, with brackets, braces and quotes kept whole
proc handoff::words {text} {
  set words {}
  set word ""
  set depth 0
  set quoted 0
  set escaped 0
  foreach char [split $text ""] {
    if {$escaped} {
      append word $char
      set escaped 0
      continue
    }
    if {$depth == 0 && !$quoted && [string is space $char]} {
      if {$word ne ""} { lappend words $word }
      set word ""
      continue
    }
    append word $char
    switch -- $char {
      "\\" { set escaped 1 }
      "\[" - "\{" { incr depth }
      "\]" - "\}" { incr depth -1 }
      "\"" { if {$depth == 0} { set quoted [expr {!$quoted}] } }
    }
    if {$depth < 0} { fail "words not understood: $text" }
  }
  if {$depth != 0 || $quoted} { fail "words not understood: $text" }
  if {$word ne ""} { lappend words $word }
  return $words
}

proc handoff::is_number {name} {
  expr {[info exists ::$name] && ![array exists ::$name] && [string is double -strict [set ::$name]]}
}

# item 1: each variable with a top-level "set NAME VALUE" whose value is a number, with its figure
proc handoff::figures {commands} {
  set found [dict create]
  foreach command $commands {
    set words [words [lindex $command 2]]
    if {[llength $words] == 3 && [lindex $words 0] eq "set" && [regexp {^\w+$} [lindex $words 1]]} {
      set name [lindex $words 1]
      if {[is_number $name]} { dict set found $name [number [set ::$name]] }
    }
  }
  return $found
}

# the names of item 1 that a text writes: set, incr, append, lappend, unset or a loop's variable
proc handoff::writes {text figures} {
  set found {}
  foreach name [dict keys $figures] {
    if {[regexp "(^|\[\\s\\\[;\{\])(set|incr|append|lappend|unset|foreach)\\s+\{?$name\\M" $text]} { lappend found $name }
  }
  return $found
}

# the names of item 1 that a text reads
proc handoff::reads {text figures} {
  set found {}
  foreach name [dict keys $figures] {
    if {[regexp "\\\$\\\{?$name\\M|\\\[set\\s+$name\\s*\\\]" $text]} { lappend found $name }
  }
  return $found
}

# item 2: the names that an "if" block sets, each in a top-level "set" of item 1; else a failure
proc handoff::if_sets {first text figures} {
  if {[catch {llength $text}]} { fail "line $first: an if that does not parse as a list" }
  set count [llength $text]
  set bodies {}
  set at 1
  while {$at < $count} {
    incr at
    if {[lindex $text $at] eq "then"} { incr at }
    lappend bodies [lindex $text $at]
    incr at
    if {$at >= $count} break
    switch -- [lindex $text $at] {
      elseif { incr at }
      else { lappend bodies [lindex $text [incr at]]; break }
      default { fail "line $first: an if not understood" }
    }
  }
  set names {}
  foreach body $bodies {
    foreach command [commands [split $body \n]] {
      set inner [string trim [lindex $command 2]]
      if {$inner eq "" || [string index $inner 0] eq "#"} continue
      set words [words $inner]
      if {[llength $words] != 3 || [lindex $words 0] ne "set" || ![dict exists $figures [lindex $words 1]]} {
        fail "line $first: the if holds '$inner', which the rule does not cover"
      }
      lappend names [lindex $words 1]
    }
  }
  if {![llength $names]} { fail "line $first: an if that sets nothing" }
  return [lsort -unique $names]
}

# a "$NAME" word: a number that item 1 writes, or a value that is not a number
proc handoff::check_words {first words figures} {
  foreach word $words {
    if {[regexp {^\$\{?(\w+)\}?$} $word -> name] && [is_number $name] && ![dict exists $figures $name]} {
      fail "line $first: '$word' is a number that the file does not set as a figure"
    }
  }
}

# item 3: each "[expr ...]" word of a command of the list written as the figure that the call received
proc handoff::figure_words {first text} {
  variable received
  set words [words $text]
  if {[lsearch -glob $words "\{\\*\}*"] >= 0} { fail "line $first: a word {*} in '$text', which the rule does not cover" }
  set at [lsearch -all -glob $words {\[expr *}]
  if {![llength $at]} { return $text }
  if {[string first \n $text] >= 0} { fail "line $first: a command over several lines, which the rule does not cover" }
  if {![dict exists $received $first]} { fail "line $first: '$text' did not run in the session" }
  set calls [lsort -unique [lmap call [dict get $received $first] { lindex $call 1 }]]
  if {[llength $calls] != 1} { fail "line $first: '$text' ran with several values" }
  set values [lindex $calls 0]
  if {[llength $values] != [llength $words] - 1} { fail "line $first: '$text' ran with [llength $values] words, not [llength $words] - 1" }
  foreach index $at {
    set value [lindex $values $index-1]
    if {![string is double -strict $value]} { fail "line $first: '[lindex $words $index]' gave '$value', not a number" }
    lset words $index [number $value]
  }
  regexp {^\s*} $text indent
  return $indent[join $words " "]
}

# item 1: a top-level set of a number, as written; the variable's first set carries its figure.
# Each write is kept in spans, {name {first last ...}}, for the read check
proc handoff::write_set {first last text name figures} {
  variable spans
  regexp {^\s*} $text indent
  set value [lindex [words $text] 2]
  if {[dict exists $spans $name]} {
    set output "$indent# (set $name [dict get $figures $name]: set above as its value in force)"
  } elseif {$value eq [set ::$name]} {
    set output $text
  } else {
    set output "${indent}set $name [dict get $figures $name]"
  }
  dict lappend spans $name $first $last
  return $output
}

# item 2: an "if" block as one comment with the figures that it set
proc handoff::write_if {first last text figures} {
  variable spans
  set names [if_sets $first $text $figures]
  foreach name $names { dict lappend spans $name $first $last }
  set values [join [lmap name $names { string cat $name " " [dict get $figures $name] }] {, }]
  return "# (the committed SDC's if block: its values in force are figures above: $values)"
}

# a loop, copied as it stands: it writes no variable of item 1 and holds no command of item 3
proc handoff::write_loop {first text figures} {
  set found [writes $text $figures]
  if {[llength $found]} { fail "line $first: a loop writes [join $found {, }], which the rule does not cover" }
  foreach name $::handoff::figure_commands {
    if {[regexp "\\m$name\\M" $text]} { fail "line $first: $name in a loop, which the rule does not cover" }
  }
  return $text
}

# item 3 on its commands; any other command copied as it stands, with no [expr] word
proc handoff::write_command {first text figures} {
  set words [words $text]
  set found [writes $text $figures]
  if {[llength $found]} { fail "line $first: '[string trim $text]' writes [join $found {, }], which the rule does not cover" }
  check_words $first $words $figures
  if {[lindex $words 0] in $::handoff::figure_commands} { return [figure_words $first $text] }
  if {[lsearch -glob $words {\[expr *}] >= 0} {
    fail "line $first: an \[expr\] word in '[string trim $text]', which the rule does not cover"
  }
  return $text
}

# a budget line with a reference pin, its clock arrival resolved
proc handoff::write_budget {first text} {
  set list [dict get $::handoff::calls $first]
  # a line run more than once (in a loop) would need one figure a run
  if {[llength [lsort -unique [lmap each $list { lrange $each 0 3 }]]] != 1} { fail "line $first ran with several budgets" }
  set call [lindex $list 0]
  lassign [dict get $::handoff::arrivals [get_full_name [lindex $call 4]]] -> early late
  join [rewrite $text $call $early $late] \n
}

# one command of the committed SDC as written: {output resolved}, resolved 1 where the output is
# item 1 or 2, whose figures read no variable
proc handoff::write {first last text figures} {
  set words [words $text]
  set head [lindex $words 0]
  if {[regexp {^\s*source\s} $text]} {
    return [list "# (the sign-off helper is not read: the arrivals are figures below)" 0]
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> clock]} {
    return [list "# (the arrival of $clock is a figure in each budget below)" 0]
  }
  if {[dict exists $::handoff::calls $first]} { return [list [write_budget $first $text] 0] }
  if {$head eq "if"} { return [list [write_if $first $last $text $figures] 1] }
  if {$head in {for foreach while}} { return [list [write_loop $first $text $figures] 0] }
  if {$head eq "set" && [llength $words] == 3 && [dict exists $figures [lindex $words 1]]} {
    return [list [write_set $first $last $text [lindex $words 1] $figures] 1]
  }
  list [write_command $first $text $figures] 0
}

# a variable written more than once is read by no copied line between its first and last set
proc handoff::check_reads {written figures} {
  dict for {name span} $::handoff::spans {
    set from [tcl::mathfunc::min {*}$span]
    set to [tcl::mathfunc::max {*}$span]
    foreach each $written {
      lassign $each first output resolved
      if {$resolved || $first <= $from || $first >= $to} continue
      if {$name in [reads $output $figures]} { fail "line $first reads $name between its sets at lines $from and $to" }
    }
  }
}

# the committed SDC as written out, by the rule: {lines count}, count the lines whose text changed
# to carry figures of item 1 or 3
proc handoff::resolve {commands} {
  variable spans [dict create]
  set figures [figures $commands]
  set lines {}
  # {first output resolved}: each command as written, for the read check
  set written {}
  # comment lines directly above the command under way
  set above 0
  set count 0
  foreach command $commands {
    lassign $command first last text
    set trimmed [string trim $text]
    if {$trimmed eq ""} {
      lappend lines {*}[lrepeat [expr {$last - $first + 1}] ""]
      set above 0
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend lines {*}[split $text \n]
      incr above [llength [split $text \n]]
      continue
    }
    lassign [write $first $last $text $figures] output resolved
    if {[lindex [words $text] 0] eq "if" && $above} { set lines [lrange $lines 0 end-$above] }
    set above 0
    if {$output ne $text && ![string match "#*" [string trim $output]]} { incr count }
    lappend lines {*}[split $output \n]
    lappend written [list $first $output $resolved]
  }
  check_reads $written $figures
  return [list $lines $count]
}

proc handoff::generate {} {
  variable sdc
  variable out
  variable calls
  variable arrivals
  set channel [open $sdc]
  set source [split [read $channel] \n]
  close $channel
  if {![dict size $calls]} { fail "$sdc has no port budget with a reference pin: nothing to resolve" }
  set arrivals [arrivals]
  lassign [resolve [commands $source]] body count
  set lines [concat [header $arrivals] $body]
  while {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  lappend lines "" "# hand-off: the clock trees are built" "set_propagated_clock \[all_clocks\]"
  set text [join $lines \n]
  foreach word {at_mean_arrival mean_clock_arrival reference_pin /opt/ ::env env( {info exists}} {
    if {[string first $word $text] >= 0} { fail "the generated text still holds '$word'" }
  }
  file mkdir [file dirname $out]
  set channel [open $out.tmp w]
  puts $channel $text
  close $channel
  file rename -force $out.tmp $out
  puts "handoff constraints: [dict size $calls] budget lines resolved at [dict size $arrivals] register clock pins\
    into $out; lines that carry values in force as figures: $count"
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
