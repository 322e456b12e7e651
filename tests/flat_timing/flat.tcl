# worst setup and hold slack per capture clock in one mode and corner of the flat design
source tests/flat_timing/session.tcl
load_session

# the worst path to a clock
proc worst {side clock} {
  set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [lowest $paths]
}

# the worst path to a clock that a register launches and a register captures
proc worst_internal {side clock registers} {
  set paths {}
  foreach path [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set captured [$path endpoint_clock]
    if {$captured ne "NULL" && [get_full_name $captured] eq $clock} { lappend paths $path }
  }
  return [lowest $paths]
}

proc lowest {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
  }
  return $worst
}

set out [figure_file]
set registers [all_registers]
set missing [unclocked_pins]
puts $out "unclocked_register_pins [llength $missing] count [lrange $missing 0 4]"
puts $out "spare_register_pins [llength [spare_clock_pins]] count clock tied low, left out"
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  foreach {side check} {max setup min hold} {
    set path [worst $side $clock]
    if {$path eq ""} {
      puts $out "${check}_slack_$clock none ps no path"
      continue
    }
    puts $out "${check}_slack_$clock [ps [$path slack]] ps [get_full_name [$path pin]] from [get_full_name [$path startpoint]]"
    set path [worst_internal $side $clock $registers]
    if {$path ne ""} {
      puts $out "${check}_internal_$clock [ps [$path slack]] ps [get_full_name [$path pin]] from [get_full_name [$path startpoint]]"
    }
  }
}
close $out
puts "flat: figures in $::env(FLAT_OUT)"
