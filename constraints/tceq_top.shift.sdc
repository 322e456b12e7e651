# units: ps and fF, those of the slow liberty

# scan shift: specification, table of clocks and reset
set shift_period 10000
set setup_share 0.03
set hold_uncertainty 10

create_clock -name clk_dsp -period $shift_period [get_ports clk_dsp]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup [expr {$setup_share * $shift_period}] [get_clocks {clk_dsp hclk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_dsp hclk}]

# on-chip variation: 5% on cells and nets, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have only a typical view: 10%
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# mode shift: the divider gates pass every clk_dsp pulse, so their registers run on clk_dsp
set_case_analysis 1 [get_ports scan_mode]

# ports: the hclk chain runs from scan_in[35] to scan_out[35] (interface, scan), the bus ports on hclk,
# every other port on clk_dsp
set hclk_chain 35
set dsp_chain_inputs {}
set dsp_chain_outputs {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend dsp_chain_inputs "scan_in\[$chain\]"
  lappend dsp_chain_outputs "scan_out\[$chain\]"
}
set dsp_inputs [get_ports [concat {rx_data* rx_valid rx_frame div_align scan_en scan_mode} $dsp_chain_inputs]]
set dsp_outputs [get_ports [concat {dec_data* dec_valid* dec_phase} $dsp_chain_outputs]]
set bus_inputs [get_ports [list ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready "scan_in\[$hclk_chain\]"]]
set bus_outputs [get_ports [list ahb_readyout ahb_resp ahb_rdata* "scan_out\[$hclk_chain\]"]]
set reset_inputs [get_ports {rst_n hresetn}]

# drivers and loads as in mode func
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $dsp_inputs $bus_inputs $reset_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_dsp hclk}]
set output_load 9
set_load $output_load [concat $dsp_outputs $bus_outputs]

# the tester's chain ports pass no register outside: 40% of the period outside
set input_share 0.40
set output_share 0.40
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set bus_outside [at_mean_arrival hclk]
set_input_delay {*}$dsp_outside -max [expr {$input_share * $shift_period}] $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs
set_output_delay {*}$dsp_outside -max [expr {$output_share * $shift_period}] $dsp_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_outputs
set_input_delay {*}$bus_outside -max [expr {$input_share * $shift_period}] $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max [expr {$output_share * $shift_period}] $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# functional crossings between hclk and clk_dsp still exist in shift: bound to the shift period,
# as in mode func no hold check; chains never cross (interface, scan)
set crossing_bound $shift_period
# hclk to clk_dsp: request synchronizer and register payload
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk_dsp]
# hclk to clk_dsp: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
# clk_dsp to hclk: acknowledge and reset synchronizers and status copies
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_dsp] -to [get_clocks hclk]
# clk_dsp to hclk: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]

# asynchronous resets, released through tceq_rst_sync on their clock: bound to the shift period
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
# rst_n and hresetn: no removal check on an asynchronous assertion
set_false_path -hold -from $reset_inputs
