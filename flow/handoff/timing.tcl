# timing of one level from the hand-off folder alone, in one session: the level's netlist and SPEF,
# the partition's Liberty where the level is the top, and the generated constraints of each mode
# and corner as a scene of its own; then the level's own abstract and timing views are read, to
# show that they load. Only the kit's LEF and Liberty of cells and SRAMs come from outside the folder.
# env: HANDOFF_DIR (the hand-off folder), HANDOFF_LEVEL (tceq_sc or tceq_top), HANDOFF_OUT (figures),
#      HANDOFF_PORTS (worst slack and common path credit through each port, each scene),
#      TOP_STORE_MASTER (the tap store's master, default release 1.4's),
#      the kit's TECH_LEF, CELL_LEFS, LIBS_SS, LIBS_TT, LIBS_FF and PLATFORM_DIR as tools/tools.mk exports them

namespace eval handoff {
  variable dir $::env(HANDOFF_DIR)
  variable level $::env(HANDOFF_LEVEL)
  variable out_file $::env(HANDOFF_OUT)
  # modes and corners of the constraints (interface, modes; signoff/tceq_*.toml)
  variable modes {func shift}
  variable corners {ss tt ff}
  # the top's SRAMs, one typical view each, in the kit (floorplan, sizes)
  variable srams [list fakeregfile_64x64 [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" \
    ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}]]
  variable partition tceq_sc
}

proc handoff::fail {text} {
  puts stderr "handoff timing: FAIL $text"
  exit 1
}

proc handoff::file_in {name} {
  variable dir
  set path [file join $dir $name]
  if {![file exists $path] || [file size $path] == 0} { fail "no $path" }
  return $path
}

# Liberty of a corner: the kit's cells, and for the top the SRAMs and the partition's view
proc handoff::corner_libs {corner} {
  variable level
  set libs $::env(LIBS_[string toupper $corner])
  if {$level eq "tceq_top"} {
    foreach sram $::handoff::srams { lappend libs $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib }
    lappend libs [file_in ${::handoff::partition}_$corner.lib]
  }
  return $libs
}

# every library once; a scene names the files of its corner
proc handoff::read_libraries {} {
  variable corners
  set read {}
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      if {$lib in $read} continue
      read_liberty $lib
      lappend read $lib
    }
  }
}

# every driven net with loads carries the hand-off SPEF's wires
proc handoff::require_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} { fail "annotation report not understood" }
  set missing 0
  foreach name [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
      incr missing
    }
  }
  if {$missing} { fail "$missing driven nets with loads have no parasitics in the hand-off SPEF" }
  return $listed
}

# abstracts that the netlist links to: the kit's cells, and for the top the SRAMs and the partition
proc handoff::read_abstracts {} {
  variable level
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  if {$level ne "tceq_top"} return
  foreach sram $::handoff::srams { read_lef $::env(PLATFORM_DIR)/lef/$sram.lef }
  read_lef [file_in ${::handoff::partition}.lef]
}

proc handoff::load {} {
  variable level
  variable modes
  variable corners
  read_abstracts
  read_libraries
  read_verilog [file_in $level.v]
  link_design $level
  read_spef -name rc [file_in $level.spef]
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      read_sdc -mode $scene [file_in $level.$mode.$corner.sdc]
      define_scene $scene -mode $scene -liberty [corner_libs $corner] -spef rc
    }
  }
  # recovery, removal and clock gating checks, as sign-off times them ('signoff help timing', slack)
  foreach name {sta_recovery_removal_checks_enabled sta_gated_clock_checks_enabled} {
    if {![info exists ::$name]} { fail "the timer has no $name" }
    set ::$name 1
  }
}

proc handoff::ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# worst slack of a scene and side at register pins and at output ports:
# {pins {slack endpoint startpoint} ports {slack endpoint startpoint}}
proc handoff::worst {scene side} {
  set found [dict create]
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$end pin]
    set kind [expr {[$pin is_top_level_port] ? "ports" : "pins"}]
    if {[dict exists $found $kind]} continue
    dict set found $kind [list [ps [$end slack]] [get_full_name $pin] [get_full_name [get_property $end startpoint]]]
  }
  return $found
}

# worst slack through each port in each scene, with the common path's credit:
# "port SCENE NAME SIDE SLACK_PS CRPR_PS", or "port SCENE NAME SIDE none"
proc handoff::port_record {} {
  variable modes
  variable corners
  set channel [open $::env(HANDOFF_PORTS) w]
  set sources {}
  foreach clock [all_clocks] { foreach pin [$clock sources] { lappend sources [get_full_name $pin] } }
  set ports {}
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    if {$direction in {input output} && $port ni $sources} { lappend ports $port $direction }
  }
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      foreach {port direction} $ports {
        set where [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
          set end [lindex [find_timing_paths -scenes $scene $where [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack] 0]
          if {$end eq ""} {
            puts $channel "port $scene $port $side none"
            continue
          }
          puts $channel "port $scene $port $side [format %.3f [sta::time_sta_ui [$end slack]]] [format %.3f [sta::time_sta_ui [$end check_crpr]]]"
        }
      }
    }
  }
  close $channel
}

# the level's own views: its abstract and its Liberty at each corner, read after the figures
proc handoff::read_views {out} {
  variable level
  variable corners
  read_lef [file_in $level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} { fail "$level.lef holds no macro $level" }
  puts $out "view $level.lef macro $level [llength [$master getMTerms]] pins"
  foreach corner $corners {
    read_liberty -corner [lindex $::handoff::modes 0]_$corner [file_in ${level}_$corner.lib]
    set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
    if {$cell eq ""} { fail "${level}_$corner.lib holds no cell $level in library ${level}_$corner" }
    set pins [get_lib_pins -quiet ${level}_$corner/$level/*]
    puts $out "view ${level}_$corner.lib cell $level [llength $pins] pins"
  }
}

proc handoff::report {} {
  variable level
  variable modes
  variable corners
  variable out_file
  set out [open $out_file w]
  puts $out "# hand-off timing of $level from [set ::handoff::dir] alone; slack in ps"
  puts $out "unannotated_drivers [require_annotation] (none drives a load)"
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      foreach {side check} {max setup min hold} {
        set found [worst $scene $side]
        if {![dict exists $found pins]} { fail "$scene: no $check path to a register" }
        foreach {kind name} {pins $check ports output_$check} {
          set name [subst $name]
          if {![dict exists $found $kind]} {
            puts $out "$name $mode $corner none"
            continue
          }
          lassign [dict get $found $kind] slack endpoint startpoint
          puts $out "$name $mode $corner $slack $endpoint from $startpoint"
        }
      }
    }
  }
  port_record
  read_views $out
  close $out
  puts "handoff timing: figures in $out_file"
}

handoff::load
handoff::report
