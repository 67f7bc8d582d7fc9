# Top, functional clocks and budgets with scan_en left free. The grade's file
# sets tbu_period and the chip's clk_tbu budgets before this is read.

# Clocks
create_clock -name clk_tbu -period $tbu_period [get_ports clk_tbu]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [get_clocks {clk_tbu clk_fab}]
set_clock_uncertainty -hold 10 [get_clocks {clk_tbu clk_fab}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_tbu clk_fab}]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The walk-cache SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside_tbu [at_mean_arrival clk_tbu]
set outside_fab [at_mean_arrival clk_fab]

# Master ports
set master_inputs [get_ports {m*_req_valid m*_req_va m*_req_ctx m*_rsp_ready}]
set master_outputs [get_ports {m*_req_ready m*_rsp_valid m*_rsp_pa m*_rsp_attr m*_rsp_fault}]
set_input_delay {*}$outside_tbu -max $master_input_budget $master_inputs
set_input_delay {*}$outside_tbu -min 0 $master_inputs
set_output_delay {*}$outside_tbu -max $master_output_budget $master_outputs
set_output_delay {*}$outside_tbu -min 0 $master_outputs

# Walk and invalidation interface
set tcu_inputs [get_ports {walk_req_ready walk_rsp_valid walk_rsp_id walk_rsp_desc inv_req_valid inv_req_op inv_req_ctx inv_req_vpn}]
set tcu_outputs [get_ports {walk_req_valid walk_req_id walk_req_vpn walk_req_ctx walk_rsp_ready inv_req_ready}]
set_input_delay {*}$outside_tbu -max $tcu_budget $tcu_inputs
set_input_delay {*}$outside_tbu -min 0 $tcu_inputs
set_output_delay {*}$outside_tbu -max $tcu_budget $tcu_outputs
set_output_delay {*}$outside_tbu -min 0 $tcu_outputs

# Flat, these budgets count from the mean arrival of every register, most of
# them in the slices, which at the fast corner can be clocked up to 30 ps ahead
# of the north strip's registers. The inputs into u_inv and u_walkq then
# missed flat hold by 24 ps while the top alone passed, so the layout flow
# takes them 40 ps early and hold repair delays them. Sign-off and flat timing
# keep the budget's 0, while the layout's own reports, which set FLOW_SDC,
# count the margin too.
if {[info exists ::env(FLOW_SDC)]} {
  set_input_delay {*}$outside_tbu -min -40 $tcu_inputs
}

# AHB-Lite register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$outside_fab -max 1000 $ahb_inputs
set_input_delay {*}$outside_fab -min 0 $ahb_inputs
set_output_delay {*}$outside_fab -max 1000 $ahb_outputs
set_output_delay {*}$outside_fab -min 0 $ahb_outputs

# Scan chains
# The tester's side of each chain end takes 150 ps, so that chains from the
# slices can reach the west edge within the period. Chain 18 runs through the
# clk_fab registers.
set scan_in_tbu [get_ports {scan_in[17:0]}]
set scan_out_tbu [get_ports {scan_out[17:0]}]
set_input_delay {*}$outside_tbu -max 150 $scan_in_tbu
set_input_delay {*}$outside_tbu -min 0 $scan_in_tbu
set_output_delay {*}$outside_tbu -max 150 $scan_out_tbu
set_output_delay {*}$outside_tbu -min 0 $scan_out_tbu
set_input_delay {*}$outside_fab -max 150 [get_ports {scan_in[18]}]
set_input_delay {*}$outside_fab -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$outside_fab -max 150 [get_ports {scan_out[18]}]
set_output_delay {*}$outside_fab -min 0 [get_ports {scan_out[18]}]

# Scan enable, against both clocks
set_input_delay {*}$outside_tbu -max 0 [get_ports scan_en]
set_input_delay {*}$outside_tbu -min 0 [get_ports scan_en]
set_input_delay {*}$outside_fab -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside_fab -min 0 -add_delay [get_ports scan_en]

# scan_en holds still while the functional clocks run and changes only between
# shift cycles, which are 10 ns apart. Its paths therefore get four periods of
# the capturing clock (4704 or 4000 ps at clk_tbu and 8000 ps at clk_fab, all under
# the shift period) in the layout flow, so that repair buffers its net for slew
# and load without sizing it for speed. Hold stays on the usual edge. Sign-off
# holds scan_en by case analysis in both modes, where these paths do not
# exist, so only the flow reads the relaxation.
if {[info exists ::env(FLOW_SDC)]} {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]

  # Each flop takes scan_en against its own clock's delay. The asynchronous
  # pairing has no common period, and with the multicycle its hold check
  # would ask for two nanoseconds of delay, so it is removed.
  set_false_path -from [get_clocks clk_tbu] -through [get_ports scan_en] -to [get_clocks clk_fab]
  set_false_path -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_tbu]
}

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
