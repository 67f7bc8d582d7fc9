name,figure,value
colfax_tbu,bench_cycles,87089
colfax_tbu,bench_hit_latency_max_cycles,6
colfax_tbu,bench_run_jump_latency_cycles,6
colfax_tbu,bench_translations_per_cycle_bank_hammer,0.975
colfax_tbu,bench_translations_per_cycle_fragmented,0.375
colfax_tbu,bench_translations_per_cycle_inv_burst,0.907
colfax_tbu,bench_translations_per_cycle_min,0.996
colfax_tbu,bench_translations_per_cycle_paired_streams,0.961
colfax_tbu,bench_translations_per_cycle_range_live,0.988
colfax_tbu,bench_translations_per_cycle_shared_slots,0.953
colfax_tbu,bench_translations_per_cycle_shared_slots_other_context,0.949
colfax_tbu,bench_window_end_ns,17697.6
colfax_tbu,bench_window_start_ns,3585.6
colfax_tbu,cell_area_um2,2337.73
colfax_tbu,core_area_um2,127203
colfax_tbu,die_area_um2,128914
colfax_tbu,excepted_endpoints,356
colfax_tbu,exceptions,14
colfax_tbu,hold_slack_ns,0.009266
colfax_tbu,max_delays_ns,1.176
colfax_tbu,period_ns,1.176
colfax_tbu,power_mw,113.573
colfax_tbu,setup_slack_ns,0.056123
colfax_tbu,synth_cells,9911
colfax_tbu,timed_endpoints,14476
colfax_tbu,wire_length_um,257274
colfax_tbu_1000,bench_cycles,86948
colfax_tbu_1000,bench_hit_latency_max_cycles,6
colfax_tbu_1000,bench_run_jump_latency_cycles,6
colfax_tbu_1000,bench_translations_per_cycle_bank_hammer,1
colfax_tbu_1000,bench_translations_per_cycle_fragmented,0.374
colfax_tbu_1000,bench_translations_per_cycle_inv_burst,0.893
colfax_tbu_1000,bench_translations_per_cycle_min,0.988
colfax_tbu_1000,bench_translations_per_cycle_paired_streams,0.964
colfax_tbu_1000,bench_translations_per_cycle_range_live,0.989
colfax_tbu_1000,bench_translations_per_cycle_shared_slots,0.964
colfax_tbu_1000,bench_translations_per_cycle_shared_slots_other_context,0.951
colfax_tbu_1000,bench_window_end_ns,15058
colfax_tbu_1000,bench_window_start_ns,3058
colfax_tbu_1000,cell_area_um2,2366.44
colfax_tbu_1000,core_area_um2,127203
colfax_tbu_1000,die_area_um2,128914
colfax_tbu_1000,excepted_endpoints,356
colfax_tbu_1000,exceptions,14
colfax_tbu_1000,hold_slack_ns,0.008565
colfax_tbu_1000,max_delays_ns,1
colfax_tbu_1000,period_ns,1
colfax_tbu_1000,power_mw,135.798
colfax_tbu_1000,setup_slack_ns,0.022484
colfax_tbu_1000,synth_cells,9805
colfax_tbu_1000,timed_endpoints,14476
colfax_tbu_1000,wire_length_um,264728
colfax_tbu_1000_eco1,bench_cycles,22668
colfax_tbu_1000_eco1,bench_hit_latency_max_cycles,6
colfax_tbu_1000_eco1,bench_run_jump_latency_cycles,6
colfax_tbu_1000_eco1,bench_translations_per_cycle_bank_hammer,1
colfax_tbu_1000_eco1,bench_translations_per_cycle_fragmented,0.374
colfax_tbu_1000_eco1,bench_translations_per_cycle_inv_burst,0.89
colfax_tbu_1000_eco1,bench_translations_per_cycle_min,0.989
colfax_tbu_1000_eco1,bench_translations_per_cycle_range_live,0.989
colfax_tbu_1000_eco1,bench_window_end_ns,15058
colfax_tbu_1000_eco1,bench_window_start_ns,3058
colfax_tbu_1000_eco1,cell_area_um2,2353.98
colfax_tbu_1000_eco1,core_area_um2,127203
colfax_tbu_1000_eco1,die_area_um2,128914
colfax_tbu_1000_eco1,excepted_endpoints,356
colfax_tbu_1000_eco1,exceptions,14
colfax_tbu_1000_eco1,hold_slack_ns,0.009498
colfax_tbu_1000_eco1,max_delays_ns,1
colfax_tbu_1000_eco1,period_ns,1
colfax_tbu_1000_eco1,power_mw,125.036
colfax_tbu_1000_eco1,setup_slack_ns,0.02809
colfax_tbu_1000_eco1,synth_cells,9843
colfax_tbu_1000_eco1,timed_endpoints,14476
colfax_tbu_1000_eco1,wire_length_um,267663
colfax_tbu_eco1,bench_cycles,22895
colfax_tbu_eco1,bench_hit_latency_max_cycles,6
colfax_tbu_eco1,bench_run_jump_latency_cycles,6
colfax_tbu_eco1,bench_translations_per_cycle_bank_hammer,0.975
colfax_tbu_eco1,bench_translations_per_cycle_fragmented,0.375
colfax_tbu_eco1,bench_translations_per_cycle_inv_burst,0.899
colfax_tbu_eco1,bench_translations_per_cycle_min,0.996
colfax_tbu_eco1,bench_translations_per_cycle_range_live,0.988
colfax_tbu_eco1,bench_window_end_ns,17697.6
colfax_tbu_eco1,bench_window_start_ns,3585.6
colfax_tbu_eco1,cell_area_um2,2473.47
colfax_tbu_eco1,core_area_um2,127203
colfax_tbu_eco1,die_area_um2,128914
colfax_tbu_eco1,excepted_endpoints,356
colfax_tbu_eco1,exceptions,14
colfax_tbu_eco1,hold_slack_ns,0.00935
colfax_tbu_eco1,max_delays_ns,1.176
colfax_tbu_eco1,period_ns,1.176
colfax_tbu_eco1,power_mw,103.221
colfax_tbu_eco1,setup_slack_ns,0.068955
colfax_tbu_eco1,synth_cells,10008
colfax_tbu_eco1,timed_endpoints,14476
colfax_tbu_eco1,wire_length_um,265663
colfax_tbu_gpu,bench_cycles,86985
colfax_tbu_gpu,bench_hit_latency_max_cycles,6
colfax_tbu_gpu,bench_run_jump_latency_cycles,6
colfax_tbu_gpu,bench_translations_per_cycle_bank_hammer,1
colfax_tbu_gpu,bench_translations_per_cycle_fragmented,0.572
colfax_tbu_gpu,bench_translations_per_cycle_inv_burst,1
colfax_tbu_gpu,bench_translations_per_cycle_min,0.998
colfax_tbu_gpu,bench_translations_per_cycle_paired_streams,0.993
colfax_tbu_gpu,bench_translations_per_cycle_range_live,0.988
colfax_tbu_gpu,bench_translations_per_cycle_shared_slots,0.999
colfax_tbu_gpu,bench_translations_per_cycle_shared_slots_other_context,0.982
colfax_tbu_gpu,bench_window_end_ns,17697.6
colfax_tbu_gpu,bench_window_start_ns,3585.6
colfax_tbu_gpu,cell_area_um2,2361.74
colfax_tbu_gpu,core_area_um2,146509
colfax_tbu_gpu,die_area_um2,148342
colfax_tbu_gpu,excepted_endpoints,356
colfax_tbu_gpu,exceptions,14
colfax_tbu_gpu,hold_slack_ns,0.010056
colfax_tbu_gpu,max_delays_ns,1.176
colfax_tbu_gpu,period_ns,1.176
colfax_tbu_gpu,power_mw,130.998
colfax_tbu_gpu,setup_slack_ns,0.045742
colfax_tbu_gpu,synth_cells,9911
colfax_tbu_gpu,timed_endpoints,14476
colfax_tbu_gpu,wire_length_um,281186
tbu_slice,bench_cycles,87089
tbu_slice,bench_hit_latency_max_cycles,6
tbu_slice,bench_run_jump_latency_cycles,6
tbu_slice,bench_translations_per_cycle_bank_hammer,0.975
tbu_slice,bench_translations_per_cycle_fragmented,0.375
tbu_slice,bench_translations_per_cycle_inv_burst,0.907
tbu_slice,bench_translations_per_cycle_min,0.996
tbu_slice,bench_translations_per_cycle_paired_streams,0.961
tbu_slice,bench_translations_per_cycle_range_live,0.988
tbu_slice,bench_translations_per_cycle_shared_slots,0.953
tbu_slice,bench_translations_per_cycle_shared_slots_other_context,0.949
tbu_slice,bench_window_end_ns,17697.6
tbu_slice,bench_window_start_ns,3585.6
tbu_slice,cell_area_um2,6313.77
tbu_slice,core_area_um2,23392.9
tbu_slice,die_area_um2,23392.9
tbu_slice,excepted_endpoints,8
tbu_slice,exceptions,6
tbu_slice,hold_slack_ns,0.003246
tbu_slice,max_delays_ns,1.176
tbu_slice,period_ns,1.176
tbu_slice,power_mw,26.7956
tbu_slice,setup_slack_ns,0.046164
tbu_slice,synth_cells,34061
tbu_slice,timed_endpoints,35538
tbu_slice,wire_length_um,374196
tbu_slice_1000,bench_cycles,86948
tbu_slice_1000,bench_hit_latency_max_cycles,6
tbu_slice_1000,bench_run_jump_latency_cycles,6
tbu_slice_1000,bench_translations_per_cycle_bank_hammer,1
tbu_slice_1000,bench_translations_per_cycle_fragmented,0.374
tbu_slice_1000,bench_translations_per_cycle_inv_burst,0.893
tbu_slice_1000,bench_translations_per_cycle_min,0.988
tbu_slice_1000,bench_translations_per_cycle_paired_streams,0.964
tbu_slice_1000,bench_translations_per_cycle_range_live,0.989
tbu_slice_1000,bench_translations_per_cycle_shared_slots,0.964
tbu_slice_1000,bench_translations_per_cycle_shared_slots_other_context,0.951
tbu_slice_1000,bench_window_end_ns,15058
tbu_slice_1000,bench_window_start_ns,3058
tbu_slice_1000,cell_area_um2,6320.6
tbu_slice_1000,core_area_um2,23392.9
tbu_slice_1000,die_area_um2,23392.9
tbu_slice_1000,excepted_endpoints,8
tbu_slice_1000,exceptions,6
tbu_slice_1000,hold_slack_ns,0.002293
tbu_slice_1000,max_delays_ns,1
tbu_slice_1000,period_ns,1
tbu_slice_1000,power_mw,32.0803
tbu_slice_1000,setup_slack_ns,0.026895
tbu_slice_1000,synth_cells,34061
tbu_slice_1000,timed_endpoints,35538
tbu_slice_1000,wire_length_um,383672
tbu_slice_1000_eco1,bench_cycles,22668
tbu_slice_1000_eco1,bench_hit_latency_max_cycles,6
tbu_slice_1000_eco1,bench_run_jump_latency_cycles,6
tbu_slice_1000_eco1,bench_translations_per_cycle_bank_hammer,1
tbu_slice_1000_eco1,bench_translations_per_cycle_fragmented,0.374
tbu_slice_1000_eco1,bench_translations_per_cycle_inv_burst,0.89
tbu_slice_1000_eco1,bench_translations_per_cycle_min,0.989
tbu_slice_1000_eco1,bench_translations_per_cycle_range_live,0.989
tbu_slice_1000_eco1,bench_window_end_ns,15058
tbu_slice_1000_eco1,bench_window_start_ns,3058
tbu_slice_1000_eco1,cell_area_um2,6325.2
tbu_slice_1000_eco1,core_area_um2,23392.9
tbu_slice_1000_eco1,die_area_um2,23392.9
tbu_slice_1000_eco1,excepted_endpoints,8
tbu_slice_1000_eco1,exceptions,6
tbu_slice_1000_eco1,hold_slack_ns,0.010511
tbu_slice_1000_eco1,max_delays_ns,1
tbu_slice_1000_eco1,period_ns,1
tbu_slice_1000_eco1,power_mw,29.395
tbu_slice_1000_eco1,setup_slack_ns,0.017042
tbu_slice_1000_eco1,synth_cells,34271
tbu_slice_1000_eco1,timed_endpoints,35798
tbu_slice_1000_eco1,wire_length_um,366326
tbu_slice_eco1,bench_cycles,22895
tbu_slice_eco1,bench_hit_latency_max_cycles,6
tbu_slice_eco1,bench_run_jump_latency_cycles,6
tbu_slice_eco1,bench_translations_per_cycle_bank_hammer,0.975
tbu_slice_eco1,bench_translations_per_cycle_fragmented,0.375
tbu_slice_eco1,bench_translations_per_cycle_inv_burst,0.899
tbu_slice_eco1,bench_translations_per_cycle_min,0.996
tbu_slice_eco1,bench_translations_per_cycle_range_live,0.988
tbu_slice_eco1,bench_window_end_ns,17697.6
tbu_slice_eco1,bench_window_start_ns,3585.6
tbu_slice_eco1,cell_area_um2,6296.88
tbu_slice_eco1,core_area_um2,23392.9
tbu_slice_eco1,die_area_um2,23392.9
tbu_slice_eco1,excepted_endpoints,8
tbu_slice_eco1,exceptions,6
tbu_slice_eco1,hold_slack_ns,0.011144
tbu_slice_eco1,max_delays_ns,1.176
tbu_slice_eco1,period_ns,1.176
tbu_slice_eco1,power_mw,24.2225
tbu_slice_eco1,setup_slack_ns,0.05269
tbu_slice_eco1,synth_cells,33930
tbu_slice_eco1,timed_endpoints,35798
tbu_slice_eco1,wire_length_um,360219
tbu_slice_gpu,bench_cycles,86985
tbu_slice_gpu,bench_hit_latency_max_cycles,6
tbu_slice_gpu,bench_run_jump_latency_cycles,6
tbu_slice_gpu,bench_translations_per_cycle_bank_hammer,1
tbu_slice_gpu,bench_translations_per_cycle_fragmented,0.572
tbu_slice_gpu,bench_translations_per_cycle_inv_burst,1
tbu_slice_gpu,bench_translations_per_cycle_min,0.998
tbu_slice_gpu,bench_translations_per_cycle_paired_streams,0.993
tbu_slice_gpu,bench_translations_per_cycle_range_live,0.988
tbu_slice_gpu,bench_translations_per_cycle_shared_slots,0.999
tbu_slice_gpu,bench_translations_per_cycle_shared_slots_other_context,0.982
tbu_slice_gpu,bench_window_end_ns,17697.6
tbu_slice_gpu,bench_window_start_ns,3585.6
tbu_slice_gpu,cell_area_um2,8423.93
tbu_slice_gpu,core_area_um2,27592.6
tbu_slice_gpu,die_area_um2,27592.6
tbu_slice_gpu,excepted_endpoints,8
tbu_slice_gpu,exceptions,6
tbu_slice_gpu,hold_slack_ns,0.013538
tbu_slice_gpu,max_delays_ns,1.176
tbu_slice_gpu,period_ns,1.176
tbu_slice_gpu,power_mw,31.255
tbu_slice_gpu,setup_slack_ns,0.029748
tbu_slice_gpu,synth_cells,45857
tbu_slice_gpu,timed_endpoints,46218
tbu_slice_gpu,wire_length_um,499599
