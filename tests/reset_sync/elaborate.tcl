# Elaboration stage of the reset-synchronizer check: gatesyn tests/reset_sync/elaborate.tcl
# Writes into RESET_SYNC_OUT:
# 1. netlist.json: the top's RTL as one flat module of word-level generic cells ($dff, $adff, $mux ..),
#    nothing optimised, black boxes as instances (write_reference -json).
# 2. netlist.v: the same netlist as Verilog, for reading by eye.
# 3. instances.tsv: one line for each instance of a module of the RTL: path (levels joined by a dot,
#    as in netlist.json), module, input ports. The check finds the synchronizers here by module.
# environment: RESET_SYNC_TOP, RESET_SYNC_FILES (model files of the black boxes first, then the RTL),
# RESET_SYNC_BLACKBOXES, RESET_SYNC_OUT, RESET_SYNC_THREADS

# the line that heads instances.tsv; the check refuses a file without it
set INSTANCES_HEAD "# generated-by: tests/reset_sync/elaborate.tcl; instance path, module, input ports"

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "elaborate.tcl: $name is not set" }
  return $::env($name)
}

set top [env_value RESET_SYNC_TOP]
set out [env_value RESET_SYNC_OUT]
set files [env_value RESET_SYNC_FILES]
set boxes [env_value RESET_SYNC_BLACKBOXES]
set_thread_count [env_value RESET_SYNC_THREADS]

# read: black boxes by module, the RTL with its partitions
proc read_design {top boxes files} {
  foreach box $boxes { read_rtl -blackbox $box }
  read_rtl -top $top $files
}

# instances: the link keeps every module, so that each instance has its module's name
# (a module built with other parameters is named module__hash)
proc write_instances {path head} {
  set channel [open $path w]
  puts $channel $head
  set count 0
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs [regsub {\[.*$} [get_name $pin] {}]
      }
    }
    set name [string map {/ .} [get_full_name $cell]]
    puts $channel "$name\t[get_property $cell ref_name]\t[join [lsort -unique $inputs] { }]"
    incr count
  }
  close $channel
  puts "elaborate: $count instances in $path"
}

read_design $top $boxes $files
set_keep_hierarchy -all
link_design
write_instances $out/instances.tsv $INSTANCES_HEAD
# the reference reads the sources again, flat; the kept hierarchy does not count there
write_reference -json $out/netlist.json $out/netlist.v
puts "elaborate: netlist in $out/netlist.json"
