# clock insertion and skew by domain in one mode and corner of the flat design: derated as the
# constraints set it, then nominal with the derates unset
source tests/flat_timing/session.tcl
load_session

proc ps_of {value} { format %.1f $value }

# insertion: latest, mean and earliest arrival at the domain's register clock pins
proc insertion {out arrivals kind} {
  set times [dict create]
  dict for {instance values} $arrivals {
    lassign $values domain late early
    dict lappend times $domain $late
    dict lappend times $domain,early $early
  }
  foreach domain [lsort [dict keys $times]] {
    if {[string match *,early $domain]} continue
    set late [dict get $times $domain]
    set early [dict get $times $domain,early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $out "insertion $domain $kind [ps_of [tcl::mathfunc::max {*}$late]] [ps_of $mean] [ps_of [tcl::mathfunc::min {*}$early]] [llength $late]"
  }
}

# skew of the register pairs that the worst path of each endpoint joins, by launch and capture domain
proc skews {out arrivals paths side kind} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set found [dict create]
  set worst [dict create]
  foreach path $paths {
    lassign $path launch capture slack crpr
    if {$kind eq "nominal"} { set crpr 0 }
    set skew [pair_skew $arrivals $launch $capture $side $crpr]
    set pair "[lindex [dict get $arrivals $launch] 0] [lindex [dict get $arrivals $capture] 0]"
    dict lappend found $pair $skew
    if {![dict exists $worst $pair] || abs($skew) > abs([lindex [dict get $worst $pair] 0])} {
      dict set worst $pair [list $skew $launch $capture]
    }
  }
  foreach pair [lsort [dict keys $found]] {
    set values [dict get $found $pair]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    lassign [dict get $worst $pair] -> launch capture
    puts $out "skew $pair $check $kind [ps_of [expr {max(abs($least), abs($most))}]] [ps_of $least] [ps_of $most] [llength $values] $launch $capture"
  }
}

set out [figure_file]
set derated [register_arrivals]
set setup_paths [register_paths max $derated]
set hold_paths [register_paths min $derated]
insertion $out $derated derated
skews $out $derated $setup_paths max derated
skews $out $derated $hold_paths min derated
unset_timing_derate
# nominal: one arrival a pin, the late one, for launch and capture alike
set nominal [dict map {instance values} [register_arrivals] { lreplace $values 2 2 [lindex $values 1] }]
insertion $out $nominal nominal
skews $out $nominal $setup_paths max nominal
skews $out $nominal $hold_paths min nominal
close $out
puts "clocks: figures in $::env(FLAT_OUT)"
