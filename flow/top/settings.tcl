# shared by every stage of tceq_top: inputs, libraries and the plan's constants

source tools/hooks.tcl

set platform $::env(PLATFORM_DIR)
set stage_out $::env(STAGE_OUT)
set stage_in $::env(STAGE_IN)
set stage_name [file rootname [file tail $stage_out]]
set report_dir [file join [file dirname $stage_out] reports]
file mkdir $report_dir

# plan of record: floorplan section
set plan(utilization) 0.52
set plan(channel_min) 2.0
set plan(channel_planned_max) 6.0
set plan(channel_max) 12.0
set plan(edge_margin) 1.08
set plan(spine_min) 47.0
set plan(spine_max) 50.0
set plan(macro_halo) 0.54
# signals on M1 to M7 (M1 for cell pins); the clock trunk on M6 and M7
set plan(signal_layers) M2-M7
set plan(clock_layers) M4-M7
# grid that puts block pins on M4/M5 tracks and block edges on sites: lcm(0.054, 0.048)
set plan(block_grid) 0.432
# lcm(0.27 row, 0.048 M4 track): macro origins in y
set plan(macro_grid_y) 2.16
# scan: plain flop to its twin of the same threshold (SDFH has only QN, as DFFHQN)
set plan(scan_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# flops kept out of the chains: the reset synchronizers' registers (architecture, DFT: the reset
# synchronizers stay out of the chains); a release whose synchronizers are all asynchronous flops has none
# that the swap would take
set plan(scan_kept) {u_clk.u_rst_logic.* u_ahb.u_rst_sync.*}
# the top's own chains: three of the clk_dsp family, one of hclk (interface document, scan)
set plan(scan_chains_dsp) {32 33 34}
set plan(scan_chains_hclk) {35}
set plan(chain_max) 2000
# placement: target density of the spine's free rows
set plan(place_density) 0.60
# gap from a tie cell to its load, um
set plan(tie_separation) 0.2
# repair at placement, in ps
set plan(setup_margin) 0
# hold margin for what extraction adds, ps (15 took 3,671 buffers at the tree and 4,373 more at global route)
set plan(hold_margin) 5
# hold margin of the repair on extracted wires, ps: sign-off read 1.7 to 3.5 ps less than that repair
set plan(routed_hold_margin) 8
# hold repair before routing: only ends that miss by more than 15 ps after the tree, only ends that
# miss at global route; each end repaired to the margin and no further (-hold_missed_only). Release
# 1.1 repaired to +5 ps at both with padding of the ends that met narrowly: 4,485 hold buffers at
# global route, whose ends held hold by a median of 37 ps at FF on the final layout (runs record rec-01)
set plan(placed_hold_margin) -15
set plan(routed_estimate_hold_margin) 0
# setup slack that the power and area recovery after the tree leaves in hand, ps (as the partition's)
set plan(recovery_setup_margin) 150
# hold repair: 0 in the stages' sessions with SS and FF loaded (releases 1.2 and 1.3); 1 in stages of its
# own with FF alone (flow/top/hold.tcl): with both loaded a divided clock takes the slow corner's
# latency up to its divider at FF too (design review K2)
set plan(hold_split) 0
# tied SRAM pins share tie cells: at most this many pins a cell, within this span along the pin edge, um
set plan(tie_loads_max) 16
# spare cells, share of the cell area at placement: 9 clusters of 14 cells (flow/eco/spares.tcl)
set plan(spare_share) 0.005
set plan(tie_span_max) 5.0
# clock tree: fastest threshold; trunk on M6 and M7 with twice the width and spacing
set clock(trunk_layers) M6-M7
set clock(trunk_rule) clock_trunk
set clock(trunk_buffer) BUFx16f_ASAP7_75t_SL
set clock(root_buffer) BUFx12f_ASAP7_75t_SL
set clock(buffers) {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock(gate_buffer) BUFx12f_ASAP7_75t_SL
# delay on the dividers' branch: one cell of about this many ps at a time (SS), at most this many
# cells. BUFx2 steps 16 ps: with BUFx4's 22 ps steps the divided registers ended 12 to 16 ps after
# the clk_dsp registers (top-pr-04: derated skew clk_dsp to clk_half 95.7 ps against 100 ps); with
# BUFx2 they end 0 to 4 ps after (runs record top-pr-05)
set clock(delay_buffer) BUFx2_ASAP7_75t_SL
set clock(balance_step) 16
set clock(balance_most) 16
# clk_dsp pin to each partition clock pin at SS, derated (plan of record, insertion split)
set clock(partition_latency_max) 220
# SRAM pins clocked this far ahead of the mean of the top's registers at the tree, ps, since their
# inputs need 50 ps of hold. SRAM lead 30: at 45 ps, with the 16 ps delay steps the SRAM pins came 46 ps ahead of the clk_dsp
# registers and the derated skew from the sample registers to u_hist_x7's clock pin read 106.5 ps,
# over the requirements' 100 ps (clock report, runs record top-pr-05); at 45 ps with 22 ps steps it
# read 95.7 ps. Each ps of lead spares hold buffers at the SRAM inputs (R4 of the design review: 930
# of them missed hold at FF by 11 ps on average at 30), so the lead is the most the skew allows
set clock(sram_lead) 30
# depth of the spine tree's buffer that feeds the dividers' gates, below clk_dsp_spine: the divided
# trees then share the trunk and that buffer's path with the clk_dsp registers. At depth 2 the
# clk_half registers came level with the clk_dsp registers with no delay cell, so the SRAM branch,
# which leaves the gate ahead of those cells, lost its lead: 1,185 SRAM-input hold buffers against
# 284 at the trunk's end, 44 INVx1-input ones against 551 (runs record exp-01). Depth 1 keeps delay
# cells behind the gates, so the SRAMs keep their lead
set clock(divider_depth) 1
# skew in ps: 50 where paths part at the spine root (plan of record, skew)
set clock(max_skew) 50
# global route: share of each layer's tracks kept free (the lower layers hold the cells' pins)
set route(adjustments) {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
# partition output nets buffered after the pin at global route above this slew, ps: three quarters
# of the cells' 320 ps limit at SS. Without it, 26 of the 568 read over 320 ps there (up to 429),
# and the routed repair left one at 333 ps
set route(partition_output_slew) 240
set route(output_buffer) BUFx4_ASAP7_75t_L
# via resistances of the platform's RC file, in ohms: the technology LEF gives the extractor none
set route(via_ohms) {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}
set route(pin_guard_layer) M6
set route(pin_guard_margin) 0.4
# fill cells of the first threshold, largest first
set plan(fillers) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
# hold buffers an input at a macro ('closing' notes: fakeram pins need 50 ps)
set plan(hold_buffers) 5
set plan(corridor_fill) 0.6
set plan(corridor_min) 3.0
# rows and the spine's M5 straps keep this far from the partitions' pin edges (four rows), um
set plan(pin_edge_clearance) 1.08
# how far the tap store may stand from the spine's centre, um
set plan(store_reach) 20.0
# history pairs in one row at the spine's middle (1), or in two tiers along its edges (2), each this
# far inside the rows' clearance from the partitions' pin edges, um
set plan(pair_tiers) 1
set plan(pair_inset) 2.16
# rows under this beside a macro get no taps (machine notes)
set plan(row_least) 14.0
# the tap store's macro and its planning power, mW (sign-off's macro_mw); a derivative names its own
set plan(store_master) fakeram7_64x256
set plan(store_mw) 3.0
# macros of the tap store: one, or slices of one word in pairs that face a corridor, as many in each
# gap between the history pairs' columns as plan(store_gaps) gives, west of the first column to east
# of the last
set plan(store_count) 1
set plan(store_gaps) {}
# clk_half's rate for the SRAMs' clock-pin power in the power stage's drop estimate, MHz: 400 at
# the base's 1.25 ns core period
set plan(sram_clock_mhz) 400.0

proc stage_report {suffix} {
  return [file join $::report_dir $::stage_name.$suffix]
}

proc sram_masters {} {
  return [list fakeregfile_64x64 $::plan(store_master)]
}

proc macro_lefs {} {
  global platform
  return [concat [lmap master [sram_masters] {file join $platform lef $master.lef}] [list $::env(TOP_SC_LEF)]]
}

# the partition's timing view of a corner, once it exists
proc macro_libs {corner} {
  global platform
  set libs [lmap master [sram_masters] {file join $platform lib NLDM $master.lib}]
  set key TOP_SC_LIB_[string toupper $corner]
  if {[info exists ::env($key)] && $::env($key) ne "" && [file exists $::env($key)]} {
    lappend libs $::env($key)
  }
  return $libs
}

# kit and macros: one corner, or several for hold
proc read_views {corners} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) [macro_lefs]] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat $::env(LIBS_[string toupper $corners]) [macro_libs $corners]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(LIBS_[string toupper $corner]) [macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# the functional constraints; scan_en stays free so that shift paths get hold repair
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  set sdc [open $::env(TOP_SDC)]
  set text [read $sdc]
  close $sdc
  if {[regexp {set_case_analysis[^\n]*scan_en} $text]} {
    unset_case_analysis [get_ports scan_en]
  }
  source $::env(RC_TCL)
  # the platform's crowded small cells stay out of repairs; scan flops and clock gates come only by hand
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  # the delay cells serve hold repair: BUFx2 gives about 10 ps at FF
  unset_dont_use {HB*_ASAP7_75t_L}
  tool_hook after_constraints
}

# the corners of a repair stage's session: SS alone where hold has stages of its own
proc repair_corners {} {
  if {$::plan(hold_split)} { return ss }
  return {ss ff}
}

proc load_stage {corners} {
  read_views $corners
  read_db $::stage_in
  read_constraints
}

proc save_stage {} {
  write_db $::stage_out
  write_def [file rootname $::stage_out].def
  write_verilog [file rootname $::stage_out].v
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# cells, their area and the own area's utilization, as the runs record reads them
proc report_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    incr count
  }
  set own [own_area_now]
  puts [format "stage %s: %d cells, cell area %.1f um2, own area %.1f um2, utilization with macros %.1f%%" \
    $::stage_name $count $area $own [expr {100 * ($area + [macro_area]) / $own}]]
}

# worst slack per clock and the worst paths, as the runs record reads them
proc report_stage_timing {} {
  set file [stage_report timing.rpt]
  report_checks -path_delay max -group_path_count 1 -format end > $file
  report_checks -path_delay min -group_path_count 1 -format end >> $file
  report_tns >> $file
  report_wns >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_report paths.rpt]
  report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> [stage_report paths.rpt]
  foreach clock [get_clocks *] {
    set name [get_property $clock full_name]
    set period [get_property $clock period]
    set slack [worst_clock_slack $name max]
    puts [format "stage %s: %s worst setup slack %.1f ps of %.0f ps (%.1f%%)" $::stage_name $name $slack $period [expr {100 * $slack / $period}]]
  }
  puts "stage $::stage_name: worst hold slack [format %.1f [worst_hold_slack]] ps"
  puts "stage $::stage_name: total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

# clock arrival at each partition's clock pin, late at SS, against the top's share
proc report_partition_clocks {} {
  global clock
  foreach pin [lsort [lmap object [get_pins -quiet u_sc*/clk_dsp] {get_full_name $object}]] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    puts [format "stage %s: %s clock at %.1f ps (at most %d)" $::stage_name $pin $arrival $clock(partition_latency_max)]
  }
}

proc worst_hold_slack {} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 0
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_clock_slack {clock side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  if {![llength $paths]} {
    return 0
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# a speed grade's own settings (grade/GRADE.top.tcl) over these
if {[info exists ::env(TCEQ_GRADE)]} { source grade/$::env(TCEQ_GRADE).top.tcl }
