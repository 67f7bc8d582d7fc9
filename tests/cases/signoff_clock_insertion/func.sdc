# Constraints of the small two-level case

create_clock -name clk_tbu -period 1176 [get_ports clk_tbu]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [get_clocks {clk_tbu clk_fab}]
set_clock_uncertainty -hold 10 [get_clocks {clk_tbu clk_fab}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_input_delay -clock clk_tbu 100 [get_ports in]
set_output_delay -clock clk_tbu 100 [get_ports out]
