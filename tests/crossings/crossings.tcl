# ratio crossings of one corner in mode func: for each launch and capture clock of the clk_dsp family,
# the paths (the worst of each endpoint), the worst setup and hold slack, and the launch-to-capture skew
source tests/flat_timing/session.tcl
load_session

# the clk_dsp family: the core clock and every divided clock; hclk is asynchronous and bound apart
proc family {} {
  set names {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name ne "hclk"} { lappend names $name }
  }
  return [lsort $names]
}

# a crossing's paths: count, worst slack and its endpoint, skew at that path and over the
# register-launched paths (capture minus launch, ps)
proc crossing {out arrivals launch capture side} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} return
  set worst ""
  set skews {}
  set worst_skew none
  foreach path $paths {
    set skew none
    set start [[$path startpoint] instance]
    set end [[$path pin] instance]
    if {$start ne "NULL" && $end ne "NULL"} {
      set start [get_full_name $start]
      set end [get_full_name $end]
      if {[dict exists $arrivals $start] && [dict exists $arrivals $end]} {
        set skew [pair_skew $arrivals $start $end $side [sta::time_sta_ui [$path check_crpr]]]
        lappend skews $skew
      }
    }
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
      set worst_skew $skew
    }
  }
  set range "none none"
  if {[llength $skews]} {
    set range "[format %.1f [tcl::mathfunc::min {*}$skews]] [format %.1f [tcl::mathfunc::max {*}$skews]]"
  }
  if {$worst_skew ne "none"} { set worst_skew [format %.1f $worst_skew] }
  puts $out "crossing $launch $capture $check [llength $paths] [ps [$worst slack]] $worst_skew $range [llength $skews] [get_full_name [$worst pin]] from [get_full_name [$worst startpoint]]"
}

set out [figure_file]
set arrivals [register_arrivals]
foreach launch [family] {
  foreach capture [family] {
    if {$launch eq $capture} continue
    crossing $out $arrivals $launch $capture max
    crossing $out $arrivals $launch $capture min
  }
}
close $out
puts "crossings: figures in $::env(FLAT_OUT)"
