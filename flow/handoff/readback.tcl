# read-back of one level of the hand-off folder: the netlist links to the kit's cells (and for the
# top the SRAMs and the partition's abstract and Liberty), the SPEF annotates every loaded net, each
# generated SDC reads as a mode of its own and creates its mode's clocks at their periods, and the
# level's abstract and Liberty read with the level's ports. The session runs without
# TCEQ_DSP_PERIOD_PS, as a chip integrator's does. Prints "readback: FAIL ..." for each miss and
# ends with the count.
# env: READBACK_DIR, READBACK_LEVEL, READBACK_MODES, READBACK_CORNERS, READBACK_PERIOD_PS (the
#      grade's core period in ps, make's G900_PERIOD_PS); TOP_STORE_MASTER (the tap store's master,
#      default release 1.4's); the kit's TECH_LEF, CELL_LEFS, LIBS_SS and PLATFORM_DIR as
#      tools/tools.mk exports them

set dir $::env(READBACK_DIR)
set level $::env(READBACK_LEVEL)
set modes $::env(READBACK_MODES)
set corners $::env(READBACK_CORNERS)
# the top's SRAMs, one typical view each, in the kit (floorplan, sizes); the partition
set store_master [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}]
set srams [list fakeregfile_64x64 $store_master]
set partition tceq_sc
set misses 0
set passes 0

# each mode's clocks and periods in ps (specification, Clocks and reset; Speed grades): in mode func
# clk_dsp at the grade's core period, clk_half and clk_qtr at 2 and 4 core periods, hclk as at every
# grade; in mode shift clk_dsp and hclk at the shift period
set core $::env(READBACK_PERIOD_PS)
# hclk, ps: 4.0 ns at every grade (specification, Speed grades)
set hclk_period 4000
# shift mode, ps: 100 MHz at every grade (specification, Clocks and reset; Speed grades, item 5)
set shift_period 10000
set periods [dict create \
  tceq_sc [dict create \
    func [dict create clk_dsp $core clk_half [expr {2 * $core}]] \
    shift [dict create clk_dsp $shift_period]] \
  tceq_top [dict create \
    func [dict create clk_dsp $core clk_half [expr {2 * $core}] clk_qtr [expr {4 * $core}] hclk $hclk_period] \
    shift [dict create clk_dsp $shift_period hclk $shift_period]]]
# a period within this of its figure, ps (the files write three decimals)
set period_tolerance 0.001

proc miss {text} {
  puts "readback: FAIL $::level: $text"
  incr ::misses
}
proc pass {text} {
  puts "readback: pass $::level: $text"
  incr ::passes
}
proc path {name} { file join $::dir $name }

# the names of the first list that the second lacks
proc absent {names within} {
  set found {}
  foreach name $names { if {[lsearch -exact $within $name] < 0} { lappend found $name } }
  return $found
}

# a step that must not raise an error
proc try {what script} {
  if {[catch {uplevel 1 $script} message]} {
    miss "$what: $message"
    return 0
  }
  return 1
}

# the mode's clocks of a constraint file read into the current mode, each at its period: 1 if so
proc check_periods {name mode} {
  if {![dict exists $::periods $::level $mode]} {
    miss "$name: no clock periods known for level $::level, mode $mode"
    return 0
  }
  set expected [dict get $::periods $::level $mode]
  set found [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {$found ne [lsort [dict keys $expected]]} {
    miss "$name creates clocks {$found}, not {[lsort [dict keys $expected]]}"
    return 0
  }
  set wrong {}
  set right {}
  dict for {clock period} $expected {
    set value [get_property [get_clocks $clock] period]
    if {abs($value - $period) > $::period_tolerance} {
      lappend wrong "$clock [format %.3f $value] ps, not $period ps"
    } else {
      lappend right "$clock $period ps"
    }
  }
  if {[llength $wrong]} {
    miss "$name: [join $wrong {; }]"
    return 0
  }
  pass "$name reads without TCEQ_DSP_PERIOD_PS: [join $right {, }]"
  return 1
}

# the session runs as a chip integrator's: no speed grade in its environment, a grade's period given
if {[info exists ::env(TCEQ_DSP_PERIOD_PS)]} {
  miss "the session has TCEQ_DSP_PERIOD_PS=$::env(TCEQ_DSP_PERIOD_PS): the files would be read with it"
}
if {![string is double -strict $core] || $core <= 0} {
  miss "READBACK_PERIOD_PS '$core' is not a period in ps"
  puts "readback: $level: $passes passed, $misses failed"
  exit 1
}

# kit, macros and, for the top, the partition's abstract and Liberty at SS
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(LIBS_SS) { read_liberty $lib }
if {$level eq "tceq_top"} {
  foreach sram $srams {
    read_lef $::env(PLATFORM_DIR)/lef/$sram.lef
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
  }
  try "partition abstract" { read_lef [path $partition.lef] }
  try "partition Liberty at SS" { read_liberty [path ${partition}_ss.lib] }
}

# the netlist
set linked [try "netlist" {
  read_verilog [path $level.v]
  link_design $level
}]
if {!$linked} {
  puts "readback: $level: $passes passed, $misses failed"
  exit 1
}
set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output inout}} { lappend ports [get_full_name $port] }
}
pass "netlist $level.v links, [llength $ports] signal ports"

# the parasitics: every driven net with loads annotated
if {[try "SPEF" { read_spef [path $level.spef] }]} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    miss "the annotation report was not understood"
  } else {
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
    if {$missing} { miss "$missing driven nets with loads have no parasitics in $level.spef" } else { pass "$level.spef annotates every loaded net" }
  }
}

# each generated SDC in a mode of its own, with its mode's clocks at their periods
foreach mode $modes {
  foreach corner $corners {
    set name $level.$mode.$corner.sdc
    if {[try $name { set_mode ${mode}_$corner; read_sdc [path $name] }]} { check_periods $name $mode }
  }
}

# the level's own abstract: its macro with a pin for every signal port
if {[try "$level.lef" { read_lef [path $level.lef] }]} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    miss "$level.lef holds no macro $level"
  } else {
    set signal {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { lappend signal [$term getName] }
    }
    set absent [absent $ports $signal]
    if {[llength $absent]} { miss "$level.lef lacks [llength $absent] ports, such as [lrange $absent 0 2]" } \
      else { pass "$level.lef macro $level, [llength $signal] signal pins" }
  }
}

# the level's own Liberty at each corner: the cell with a pin for every port, and timing arcs
foreach corner $corners {
  set name ${level}_$corner.lib
  if {![try $name { read_liberty [path $name] }]} continue
  set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
  if {$cell eq ""} {
    miss "$name holds no cell $level in library ${level}_$corner"
    continue
  }
  set pins [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] { get_name $pin }]
  set absent [absent $ports $pins]
  set arcs [llength [$cell timing_arc_sets]]
  if {[llength $absent]} {
    miss "$name lacks [llength $absent] ports, such as [lrange $absent 0 2]"
  } elseif {$arcs == 0} {
    miss "$name has no timing arc"
  } else {
    pass "$name cell $level, [llength $pins] pins, $arcs arc sets"
  }
}

puts "readback: $level: $passes passed, $misses failed"
exit [expr {$misses ? 1 : 0}]
