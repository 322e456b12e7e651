# floorplan and scan targets of the partition tceq_sc
set sc_top tceq_sc
# cell area of the synthesized and scan-swapped netlist over the core area
set sc_utilization 0.58
# height over width: the partition is 1:2, its short edge on the spine
set sc_aspect 2.0
# core width and height, um, where fixed; empty: from the area, the aspect and the utilization
set sc_core_size {}
# die edge to core, each side: 4 rows, room for the pins' vias and the top's abutment
set sc_core_margin 1.08
# the kit's site and rows
set sc_site asap7sc7p5t
set sc_row_height 0.27
set sc_site_width 0.054

# pins: all on the south edge, which faces the spine; the top mirrors the south row
set sc_pin_edge south
set sc_pin_layer M5
set sc_pin_layer_spare {M3}
set sc_pin_width 0.024
set sc_pin_depth 0.384
# tracks between two pins, and between groups
set sc_pin_pitch_tracks 2
set sc_pin_group_gap_tracks 8
# no pin within this distance of either corner of the pin edge (abutting partitions)
set sc_pin_corner_keepout 4.0
# west to east, in data-flow order: samples to the FIR, decisions from the Viterbi decoder,
# history and taps to the LMS; clock, reset and scan in the middle
set sc_pin_groups {
  {smp_data* smp_valid smp_frame smp_odd}
  {cfg_enable cfg_freeze cfg_step*}
  {dec_data* dec_valid}
  {rst_sync_n div_clr clk_dsp scan_en scan_mode scan_in* scan_out*}
  {tap_cmd_save tap_cmd_restore sts_busy tap_in_valid tap_in_data* tap_out_valid tap_out_data*}
  {hist_valid hist_pop hist_data*}
}

# routing: signals and clocks up to M5, the partition's top layer; M1 is for cell pins
set sc_signal_layers M2-M5
set sc_clock_layers M4-M5
set sc_top_layer M5

# power grid: M1 and M2 rails, M5 straps that are the supply pins, M4 ring
set sc_supply_pin_layer M5
set sc_strap_width 0.12
set sc_strap_spacing 0.072
set sc_strap_pitch 2.976
set sc_strap_offset 1.5

# taps: the kit's tap cell; signoff wants every cell within 30 um of a tap
set sc_tap_cell TAPCELL_ASAP7_75t_L
set sc_tap_distance 25

# scan: four chains, scan_in[3:0] to scan_out[3:0], at most 2,000 flops each
set sc_scan_chains 4
set sc_chain_max 2000
# plain flop to its scan twin of the same threshold (SDFH has only QN, as DFFHQN)
set sc_scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set sc_place_density 0.64

# clock tree: latency at most 300 ps at SS, gated and free sinks within 70 ps; fastest threshold
set sc_clock_latency_max 300
set sc_clock_skew_max 70
set sc_clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sc_clock_root_buffer BUFx12f_ASAP7_75t_SL
# every clock gate, kept by the tree builder (flow/sc/clock_tree.tcl)
set sc_clock_gate_master ICGx4_ASAP7_75t_L

# spare cells, share of the cell area at placement: 12 clusters of 14 cells (flow/eco/spares.tcl)
set sc_spare_share 0.005

# repair
# hold margin of the routed repair on extracted wires, ps (sign-off read 1.7 to 3.5 ps less)
set sc_hold_margin 5
set sc_setup_margin 0
# hold repair before routing: only ends that miss by more than 15 ps after the tree, only ends that
# miss at global route; each end is repaired to the margin and no further (the router's -hold_missed_only).
# Release 1.1 repaired to +5 ps at both with padding of the ends that met narrowly: 1,068 hold buffers,
# and its final layout's buffered ends held hold by far more than the margin (runs record rec-01)
set sc_placed_hold_margin -15
set sc_routed_estimate_hold_margin 0
# setup slack that the power and area recovery after the tree leaves in hand, ps (a fifth of the
# 800 MHz period less the 60 ps that a later ECO keeps, with the estimates' spread on top)
set sc_recovery_setup_margin 150
# hold repair: 0 repairs hold in the stages' sessions with SS and FF loaded (releases 1.2 and 1.3);
# 1 leaves it to stages of its own with FF alone (flow/sc/hold.tcl), since with both loaded a divided
# clock takes the slow corner's latency up to its divider at FF too (design review K2)
set sc_hold_split 0

# global route: share of each layer's tracks kept from the router, as the platform sets it
set sc_layer_adjustment 0.25
# fill: the kit's fillers and decaps of both thresholds, each beside cells of its own implant
set sc_fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend sc_fill_cells ${cell}_ASAP7_75t_$vt }
}

# a speed grade's own settings (grade/GRADE.sc.tcl) over these
if {[info exists ::env(TCEQ_GRADE)]} { source grade/$::env(TCEQ_GRADE).sc.tcl }
