# units: ps and fF, those of the slow liberty

# clocks: specification, table of clocks and reset
set dsp_period 1250
set half_period 2500
set setup_share 0.03
set hold_uncertainty 10
# setup uncertainty: 3% of each period, and no less than at 1250 ps (37.5 and 75 ps, the locked limits)
set dsp_setup_least [expr {$setup_share * $dsp_period}]
set half_setup_least [expr {$setup_share * $half_period}]
# a speed grade's core period in ps (specification, speed grades), from the environment; the
# divided clock follows it
if {[info exists ::env(TCEQ_DSP_PERIOD_PS)]} {
  set dsp_period $::env(TCEQ_DSP_PERIOD_PS)
  set half_period [expr {2 * $dsp_period}]
}

# divider clock gate: rtl/sc_clk.sv, u_divider_gate
set half_gate_pin u_clk.u_divider_gate.u_cell/GCLK

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
# the divide-by-2 gate passes one clk_dsp pulse in two: high one half core period, period two core periods
create_generated_clock -name clk_half -source [get_ports clk_dsp] -edges {1 2 5} [get_pins $half_gate_pin]

set_clock_uncertainty -setup [expr {max($setup_share * $dsp_period, $dsp_setup_least)}] [get_clocks clk_dsp]
set_clock_uncertainty -setup [expr {max($setup_share * $half_period, $half_setup_least)}] [get_clocks clk_half]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_dsp clk_half}]

# on-chip variation: 5% on cells and nets, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode func: the divider gate's test enable is off
set_case_analysis 0 [get_ports scan_mode]
# mode func: flops take their functional data; the flow frees it to repair shift hold
set_case_analysis 0 [get_ports scan_en]

# ports by clock: interface, partition ports
set dsp_inputs [get_ports {rst_sync_n div_clr smp_data* smp_valid smp_frame smp_odd cfg_enable cfg_freeze cfg_step* scan_en scan_mode scan_in*}]
set dsp_outputs [get_ports {dec_data* dec_valid scan_out*}]
set half_inputs [get_ports {hist_data* hist_valid tap_in_data* tap_in_valid tap_cmd_save tap_cmd_restore}]
set half_outputs [get_ports {hist_pop tap_out_data* tap_out_valid sts_busy}]

# drivers: each input comes from a BUFx4 repeater of the top, the clock from a BUFx8 leaf of the top's tree
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $dsp_inputs $half_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_dsp]
# loads: 40 um of M4 to the top's first repeater (7.6 fF) and its BUFx4 input (1.4 fF)
set output_load 9
set_load $output_load [concat $dsp_outputs $half_outputs]

# port budgets from the top floorplan, counted from the mean clock arrival at the registers.
# The partition's pins face the spine; the top's register or memory that serves a pin lies in the
# spine within 150 um of it. At SS with 5% derate: DFFHQNx2 clock to output 60 ps, a BUFx4 repeater
# with 150 um of M4 (3.0 kohm, 28 fF) 95 ps, the wire 45 ps, the top's own gates 50 ps: 250 ps on
# clk_dsp. On clk_half the source is a fakeregfile_64x64 read (218 ps, 10% derate: 240 ps) or a
# register, and a multiplexer of the history FIFO: 450 ps. Each budget is twice that, rounded to
# a share of the period; the top meets its side with the same share.
set dsp_input_share 0.40
set dsp_output_share 0.40
set half_input_share 0.40
set half_output_share 0.40
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set half_outside [at_mean_arrival clk_half]
set_input_delay {*}$dsp_outside -max [expr {$dsp_input_share * $dsp_period}] $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs
set_output_delay {*}$dsp_outside -max [expr {$dsp_output_share * $dsp_period}] $dsp_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_outputs
set_input_delay {*}$half_outside -max [expr {$half_input_share * $half_period}] $half_inputs
set_input_delay {*}$half_outside -min 0 $half_inputs
set_output_delay {*}$half_outside -max [expr {$half_output_share * $half_period}] $half_outputs
set_output_delay {*}$half_outside -min 0 $half_outputs
