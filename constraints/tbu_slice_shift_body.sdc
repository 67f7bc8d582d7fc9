# Slice, scan shift mode. The grade's file sets tbu_period before this is read.

# Clock
create_clock -name clk_tbu -period 10000 [get_ports clk_tbu]
set_clock_uncertainty -setup 35 [get_clocks clk_tbu]
set_clock_uncertainty -hold 10 [get_clocks clk_tbu]

# Every flop shifts in this mode, so scan_en is held at 1
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_tbu]
set_load 10 [all_outputs]

# On-chip variation, 10% on the typical-only SRAMs
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Every port but slice_id, 3 ns outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_tbu]
set inputs [get_ports -filter "direction == input" {rst_tbu_n scan_* m_* walk_* fill_* inv_* cfg_*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The top's own signals take the same wires in shift, so they keep the
# grade's earliest arrival
set top_inputs [get_ports {walk_req_ready fill_* inv_valid inv_op inv_ctx inv_vpn cfg_valid cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$outside -min $top_input_min_budget $top_inputs

# Position of the copy
# slice_id is tied by the top and never switches, so it is bounded by one
# functional period from the port and has no hold check, as in functional mode.
set_max_delay $tbu_period -ignore_clock_latency -from [get_ports slice_id]
set_false_path -hold -from [get_ports slice_id]
