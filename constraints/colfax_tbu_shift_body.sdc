# Top, scan shift mode. The grade's file sets tbu_period before this is read.

# Clocks
create_clock -name clk_tbu -period 10000 [get_ports clk_tbu]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [get_clocks {clk_tbu clk_fab}]
set_clock_uncertainty -hold 10 [get_clocks {clk_tbu clk_fab}]

# Every flop shifts in this mode, so scan_en is held at 1
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_tbu clk_fab}]
set_load 10 [all_outputs]

# On-chip variation, 10% on the typical-only SRAMs
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Every port, 3 ns outside
source /opt/signoff/sdc.tcl
set outside_tbu [at_mean_arrival clk_tbu]
set outside_fab [at_mean_arrival clk_fab]

# clk_tbu ports
set tbu_inputs [get_ports {m*_req_valid m*_req_va m*_req_ctx m*_rsp_ready walk_req_ready walk_rsp_valid walk_rsp_id walk_rsp_desc inv_req_valid inv_req_op inv_req_ctx inv_req_vpn scan_en scan_in[17:0]}]
set tbu_outputs [get_ports {m*_req_ready m*_rsp_valid m*_rsp_pa m*_rsp_attr m*_rsp_fault walk_req_valid walk_req_id walk_req_vpn walk_req_ctx walk_rsp_ready inv_req_ready scan_out[17:0]}]
set_input_delay {*}$outside_tbu -max 3000 $tbu_inputs
set_input_delay {*}$outside_tbu -min 0 $tbu_inputs
set_output_delay {*}$outside_tbu -max 3000 $tbu_outputs
set_output_delay {*}$outside_tbu -min 0 $tbu_outputs

# clk_fab ports
set fab_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready scan_in[18]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp scan_out[18]}]
set_input_delay {*}$outside_fab -max 3000 $fab_inputs
set_input_delay {*}$outside_fab -min 0 $fab_inputs
set_output_delay {*}$outside_fab -max 3000 $fab_outputs
set_output_delay {*}$outside_fab -min 0 $fab_outputs

# Resets
# Both reset inputs assert asynchronously and reach only the reset
# synchronizers in u_rst, so they are bounded like a crossing and get no
# removal check.
set_max_delay $tbu_period -ignore_clock_latency -from [get_ports {rst_tbu_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_tbu_n rst_fab_n}]

# Crossings
# The register port's handshake carries every path between the two clocks.
# Its launching registers in u_regs are named here: the request, address and
# data held on clk_fab, and the acknowledge, TBU_RUN, read data and error held
# on clk_tbu. Each path is bounded to one clk_tbu period without the clock
# trees, and hold is not checked between the asynchronous clocks.
set fab_launch [get_cells {u_regs.cross_request* u_regs.cross_word* u_regs.cross_write* u_regs.cross_wdata*}]
set tbu_launch [get_cells {u_regs.tbu_ack* u_regs.tbu_run* u_regs.tbu_rdata* u_regs.tbu_error*}]
set_max_delay $tbu_period -ignore_clock_latency -from $fab_launch -to [get_clocks clk_tbu]
set_false_path -hold -from $fab_launch -to [get_clocks clk_tbu]
set_max_delay $tbu_period -ignore_clock_latency -from $tbu_launch -to [get_clocks clk_fab]
set_false_path -hold -from $tbu_launch -to [get_clocks clk_fab]
