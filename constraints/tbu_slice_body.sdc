# Slice, functional clock and budgets with scan_en left free. The grade's
# file sets tbu_period and the chip's master budgets before this is read.

# Clock
create_clock -name clk_tbu -period $tbu_period [get_ports clk_tbu]
set_clock_uncertainty -setup 35 [get_clocks clk_tbu]
set_clock_uncertainty -hold 10 [get_clocks clk_tbu]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_tbu]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_tbu]

# Master port: the top's budget plus 60 ps for the top's buffer and wire
# The top joins these pins straight to its own ports, with no row between
# them for hold buffers, and its clock tree can put the slice's registers a
# few tens of picoseconds either side of its own. The slice therefore holds
# its master ports with 40 ps to spare each way.
set master_inputs [get_ports {m_req_valid m_req_va m_req_ctx m_rsp_ready}]
set master_outputs [get_ports {m_req_ready m_rsp_valid m_rsp_pa m_rsp_attr m_rsp_fault}]
set slice_master_input [expr {$master_input_budget + 60}]
set slice_master_output [expr {$master_output_budget + 60}]
set_input_delay {*}$outside -max $slice_master_input $master_inputs
set_input_delay {*}$outside -min -40 $master_inputs
set_output_delay {*}$outside -max $slice_master_output $master_outputs
set_output_delay {*}$outside -min -40 $master_outputs

# Walk, fill, invalidation and configuration: 70% of the period is the top's
# (823 ps at 850 MHz, 700 at 1000)
set top_budget [expr {int(floor(0.7 * $tbu_period))}]
set top_inputs [get_ports {walk_req_ready fill_* inv_valid inv_op inv_ctx inv_vpn cfg_valid cfg_write cfg_addr cfg_wdata}]
set top_outputs [get_ports {walk_req_valid walk_req_vpn walk_req_ctx walk_req_demand walk_req_tag inv_done cfg_ack cfg_rdata cfg_error}]
set_input_delay {*}$outside -max $top_budget $top_inputs
set_input_delay {*}$outside -min $top_input_min_budget $top_inputs
set_output_delay {*}$outside -max $top_budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Reset from the top's register stage beside the slice
# rst_tbu_n gates m_req_ready without a register, so its budget is what that
# path leaves: the period less 35 ps of uncertainty, the
# master output's budget and 250 ps inside the slice (input buffer, gate,
# output buffer), rounded down to 10 ps: 300 ps at 850 MHz, 200 at 1000.
set reset_budget [expr {int(floor(($tbu_period - 35 - $slice_master_output - 250) / 10.0)) * 10}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_tbu_n]
set_input_delay {*}$outside -min 0 [get_ports rst_tbu_n]

# Position of the copy
# slice_id is tied by the top and never switches while the slice runs, so it
# gets no budget from the top, only a bound of one period from the port, and
# no hold check. Case analysis can't serve, because the four copies share one
# netlist.
set_max_delay $tbu_period -ignore_clock_latency -from [get_ports slice_id]
set_false_path -hold -from [get_ports slice_id]

# Scan chains
# The tester's side of each chain end takes 150 ps, so that the top's wire to
# its west edge fits in the period.
set_input_delay {*}$outside -max 150 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 150 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Scan enable
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_en holds still while the functional clock runs and changes only between
# shift cycles, which are 10 ns apart. Its paths therefore get four clk_tbu
# periods (4704 ps at 850 MHz, 4000 at 1000, under the shift period) in the
# layout flow, so that repair
# buffers its net for slew and load without sizing it for speed. Hold stays on
# the usual edge. Sign-off holds scan_en by case analysis in both modes, where
# these paths do not exist, so only the flow reads the relaxation.
if {[info exists ::env(FLOW_SDC)]} {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
