# units: ps and fF, those of the slow liberty

# scan shift: specification, table of clocks and reset
set shift_period 10000
set setup_share 0.03
set hold_uncertainty 10

create_clock -name clk_dsp -period $shift_period [get_ports clk_dsp]
set_clock_uncertainty -setup [expr {$setup_share * $shift_period}] [get_clocks clk_dsp]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_dsp]

# on-chip variation: 5% on cells and nets, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode shift: the divider gate passes every clk_dsp pulse, so its registers run on clk_dsp
set_case_analysis 1 [get_ports scan_mode]

# every input but the clock, and every output, on the shift clock
set inputs [get_ports {rst_sync_n div_clr smp_data* smp_valid smp_frame smp_odd cfg_enable cfg_freeze cfg_step* hist_data* hist_valid tap_in_data* tap_in_valid tap_cmd_save tap_cmd_restore scan_en scan_mode scan_in*}]
set outputs [get_ports {dec_data* dec_valid hist_pop tap_out_data* tap_out_valid sts_busy scan_out*}]

# drivers and loads as in mode func
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_dsp]
set output_load 9
set_load $output_load $outputs

# the tester's chain ports pass the top without registers: 40% of the period outside
set input_share 0.40
set output_share 0.40
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max [expr {$input_share * $shift_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$output_share * $shift_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
