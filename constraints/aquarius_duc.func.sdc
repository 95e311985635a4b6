# clock
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# functional mode: scan flops take their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty has a typical view only, so the macros get twice the cell derate
set sram_macros [get_cells {
  u_scqam.u_tap_ram.u_macro
  u_scqam.u_hist_ram.u_macro
  u_capture.u_cap_ram0.u_macro
  u_capture.u_cap_ram1.u_macro
  u_capture.u_cap_ram2.u_macro
  u_capture.u_cap_ram3.u_macro
}]
set_timing_derate -early 0.90 -cell_delay $sram_macros
set_timing_derate -late 1.10 -cell_delay $sram_macros

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input and response streams
set stream_inputs [get_ports {in_valid in_data[*] in_tag[*] rsp_ready}]
set stream_outputs [get_ports {in_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 370 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 370 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# DAC and feedback ADC
set_input_delay {*}$outside -max 325 [get_ports {fb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fb_data[*]}]
set_output_delay {*}$outside -max 325 [get_ports {dac_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_data[*]}]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 370 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous and reaches only the reset synchronizer, so a bound of one period replaces its
# setup check. Its input delay counts from the clock source: counted from the tree's mean arrival, as a
# port budget is, the bound lost slack one for one with insertion delay and failed on the longer tree
# of the four-channel derivative.
set_input_delay -clock clk -max 370 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes rst_n at any time, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]
