# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan_en is left free, so that its change from the port to every SE and TE pin is timed; the
# functional paths are then timed at the shift period as well, which they meet with ease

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

# port budgets from the mean clock arrival at the registers, the same for every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n is asynchronous and reaches only the reset synchronizer, so a bound of one period replaces its
# setup check, with its input delay counted from the clock source as in the functional mode; these
# replace the delays given to every input above
set_input_delay -clock clk -max 2000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes rst_n at any time, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]
