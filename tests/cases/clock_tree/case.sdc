# the clock of the functional constraints, on the small tree of the cases
create_clock -name clk -period 813.8 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
