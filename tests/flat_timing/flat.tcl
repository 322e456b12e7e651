# worst setup and hold slack per capture clock in one mode and corner of the flat design
source tests/flat_timing/session.tcl
load_session

proc worst {side clock} {
  set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
  }
  return $worst
}

set out [figure_file]
set missing [unclocked_pins]
puts $out "unclocked_register_pins [llength $missing] count [lrange $missing 0 4]"
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  foreach {side check} {max setup min hold} {
    set path [worst $side $clock]
    if {$path eq ""} {
      puts $out "${check}_slack_$clock none ps no path"
      continue
    }
    puts $out "${check}_slack_$clock [ps [$path slack]] ps [get_full_name [$path pin]] from [get_full_name [$path startpoint]]"
  }
}
close $out
puts "flat: figures in $::env(FLAT_OUT)"
