# units: ps and fF, those of the slow liberty

# clocks: specification, table of clocks and reset
set dsp_period 1250
set half_period 2500
set qtr_period 5000
set bus_period 4000
set setup_share 0.03
set hold_uncertainty 10
# setup uncertainty: 3% of each period, and no less than at 1250 ps (37.5, 75 and 150 ps, the locked limits)
set dsp_setup_least [expr {$setup_share * $dsp_period}]
set half_setup_least [expr {$setup_share * $half_period}]
set qtr_setup_least [expr {$setup_share * $qtr_period}]
# a speed grade's core period in ps (specification, speed grades), from the environment; the
# divided clocks follow it, hclk does not
if {[info exists ::env(TCEQ_DSP_PERIOD_PS)]} {
  set dsp_period $::env(TCEQ_DSP_PERIOD_PS)
  set half_period [expr {2 * $dsp_period}]
  set qtr_period [expr {4 * $dsp_period}]
}

# divider clock gates of the top: rtl/top_clk.sv, u_half_gate and u_qtr_gate
set half_gate_pin u_clk.u_half_gate.u_cell/GCLK
set qtr_gate_pin u_clk.u_qtr_gate.u_cell/GCLK

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name hclk -period $bus_period [get_ports hclk]
# the divide-by-2 gate passes one clk_dsp pulse in two: high one half core period, period two core periods
create_generated_clock -name clk_half -source [get_ports clk_dsp] -edges {1 2 5} [get_pins $half_gate_pin]
# the divide-by-4 gate passes one clk_dsp pulse in four: high one half core period, period four core periods
create_generated_clock -name clk_qtr -source [get_ports clk_dsp] -edges {1 2 9} [get_pins $qtr_gate_pin]

set_clock_uncertainty -setup [expr {max($setup_share * $dsp_period, $dsp_setup_least)}] [get_clocks clk_dsp]
set_clock_uncertainty -setup [expr {max($setup_share * $half_period, $half_setup_least)}] [get_clocks clk_half]
set_clock_uncertainty -setup [expr {max($setup_share * $qtr_period, $qtr_setup_least)}] [get_clocks clk_qtr]
set_clock_uncertainty -setup [expr {$setup_share * $bus_period}] [get_clocks hclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_dsp clk_half clk_qtr hclk}]

# on-chip variation: 5% on cells and nets, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have only a typical view: 10%
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# mode func: the divider gates' test enable is off
set_case_analysis 0 [get_ports scan_mode]
# mode func: flops take their functional data; the flow frees it to repair shift hold
set_case_analysis 0 [get_ports scan_en]

# ports by clock: interface, top ports
set sample_inputs [get_ports {rx_data* rx_valid rx_frame div_align}]
set decision_outputs [get_ports {dec_data* dec_valid* dec_phase}]
set bus_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set bus_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
# the hclk chain runs from scan_in[35] to scan_out[35] (interface, scan); the others are clk_dsp's
set hclk_chain 35
set dsp_chain_inputs {}
set dsp_chain_outputs {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend dsp_chain_inputs "scan_in\[$chain\]"
  lappend dsp_chain_outputs "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat {scan_en scan_mode} $dsp_chain_inputs]]
set test_outputs [get_ports $dsp_chain_outputs]
set test_bus_inputs [get_ports "scan_in\[$hclk_chain\]"]
set test_bus_outputs [get_ports "scan_out\[$hclk_chain\]"]
set reset_inputs [get_ports {rst_n hresetn}]

# drivers: a BUFx4 of the chip's own logic at each input, a BUFx8 at each clock input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $sample_inputs $bus_inputs $test_inputs $test_bus_inputs $reset_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_dsp hclk}]
# loads: 40 um of M4 to the receiver's first repeater (7.6 fF) and its BUFx4 input (1.4 fF)
set output_load 9
set_load $output_load [concat $decision_outputs $bus_outputs $test_outputs $test_bus_outputs]

# port budgets: interface, top ports, counted from the mean clock arrival at the registers
set sample_input_max 500
set decision_output_max 2000
set bus_input_max 2200
set bus_output_max 2200
# scan ports in mode func: the tester's chain ports, 40% of a core period outside
set test_share 0.40
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set qtr_outside [at_mean_arrival clk_qtr]
set bus_outside [at_mean_arrival hclk]
set_input_delay {*}$dsp_outside -max $sample_input_max $sample_inputs
set_input_delay {*}$dsp_outside -min 0 $sample_inputs
set_output_delay {*}$qtr_outside -max $decision_output_max $decision_outputs
set_output_delay {*}$qtr_outside -min 0 $decision_outputs
set_input_delay {*}$bus_outside -max $bus_input_max $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $bus_output_max $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs
set_input_delay {*}$dsp_outside -max [expr {$test_share * $dsp_period}] $test_inputs
set_input_delay {*}$dsp_outside -min 0 $test_inputs
set_output_delay {*}$dsp_outside -max [expr {$test_share * $dsp_period}] $test_outputs
set_output_delay {*}$dsp_outside -min 0 $test_outputs
set_input_delay {*}$bus_outside -max [expr {$test_share * $dsp_period}] $test_bus_inputs
set_input_delay {*}$bus_outside -min 0 $test_bus_inputs
set_output_delay {*}$bus_outside -max [expr {$test_share * $dsp_period}] $test_bus_outputs
set_output_delay {*}$bus_outside -min 0 $test_bus_outputs

# crossings between hclk and the clk_dsp family: two-flop synchronizers (u_ahb.u_sync, u_regs.u_sync)
# and payloads that a synchronized four-phase request or acknowledge qualifies (interface, resets).
# Each is bound to one core period, the shorter of the two, and has no hold check.
set crossing_bound $dsp_period
# hclk to clk_dsp: request synchronizer and register payload
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks {clk_dsp clk_half clk_qtr}]
# hclk to clk_dsp: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_dsp clk_half clk_qtr}]
# clk_dsp to hclk: acknowledge and reset synchronizers and status copies
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks {clk_dsp clk_half clk_qtr}] -to [get_clocks hclk]
# clk_dsp to hclk: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks {clk_dsp clk_half clk_qtr}] -to [get_clocks hclk]

# asynchronous resets: asserted at any time, released through tceq_rst_sync on their clock; rst_n and
# hresetn reach the synchronizers' clear pins: bound to one core period. In the tops of releases 1.7 and
# 1.8 that is all they reach, and past those clear pins only the clear pins of dec_valid's registers
# (specification, Repairs of the top). In the tops of releases 1.2 and 1.3, which this file also
# constrains, the synchronizers' asynchronous outputs go on to data pins as well, and the hold checks of
# those paths from the ports fall with the false path below
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
# rst_n and hresetn: no removal check on an asynchronous assertion
set_false_path -hold -from $reset_inputs
