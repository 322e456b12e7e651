# final outputs: the DEF and GDS that sign-off reads, and the netlist beside them
source flow/top/settings.tcl
source flow/top/plan.tcl

# the RTL ties the top's own scan_out bits low; once the chains drive those ports, the tie buffers are
# left on nets that still bear the ports' names, which a netlist reader joins to the ports as a second
# driver. Remove each such buffer, its tie cell and their nets, wires included.
proc remove_scan_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} { continue }
    set stale [$block findNet $name]
    if {$stale eq "NULL" || [$bterm getNet] eq $stale} { continue }
    set cells {}
    foreach iterm [$stale getITerms] {
      set inst [$iterm getInst]
      lappend cells $inst
      foreach input [$inst getITerms] {
        set tie_net [$input getNet]
        if {$tie_net eq "NULL" || [$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} { continue }
        foreach tie_term [$tie_net getITerms] {
          set tie [$tie_term getInst]
          if {$tie ne $inst && [string match TIE* [[$tie getMaster] getName]]} { lappend cells $tie }
        }
        if {[llength [$tie_net getITerms]] <= 2} { odb::dbNet_destroy $tie_net }
      }
    }
    odb::dbNet_destroy $stale
    foreach inst [lsort -unique $cells] {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "scan ties removed: $removed cells"
}

set ::clock_tree_built 1
load_stage ss
remove_scan_ties
set final_dir [file join [file dirname $stage_out] final]
file mkdir $final_dir
write_def [file join $final_dir final.def]
write_verilog [file join $final_dir final.v]
# the GDS: cells and macros streamed from their libraries, partitions from their own layout
set ::gds_out [file join $final_dir final.gds]
tool_hook top_write_gds
save_stage
