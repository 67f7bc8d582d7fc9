name,figure,value
colfax_tbu,bench_cycles,22895
colfax_tbu,bench_hit_latency_max_cycles,6
colfax_tbu,bench_run_jump_latency_cycles,6
colfax_tbu,bench_translations_per_cycle_bank_hammer,0.975
colfax_tbu,bench_translations_per_cycle_fragmented,0.375
colfax_tbu,bench_translations_per_cycle_inv_burst,0.899
colfax_tbu,bench_translations_per_cycle_min,0.996
colfax_tbu,bench_window_end_ns,17697.6
colfax_tbu,bench_window_start_ns,3585.6
colfax_tbu,cell_area_um2,2380.27
colfax_tbu,core_area_um2,127203
colfax_tbu,die_area_um2,128914
colfax_tbu,excepted_endpoints,356
colfax_tbu,exceptions,14
colfax_tbu,hold_slack_ns,0.008609
colfax_tbu,max_delays_ns,1.176
colfax_tbu,period_ns,1.176
colfax_tbu,power_mw,188.097
colfax_tbu,setup_slack_ns,0.070424
colfax_tbu,synth_cells,9911
colfax_tbu,timed_endpoints,14516
colfax_tbu,wire_length_um,273817
tbu_slice,bench_cycles,22895
tbu_slice,bench_hit_latency_max_cycles,6
tbu_slice,bench_run_jump_latency_cycles,6
tbu_slice,bench_translations_per_cycle_bank_hammer,0.975
tbu_slice,bench_translations_per_cycle_fragmented,0.375
tbu_slice,bench_translations_per_cycle_inv_burst,0.899
tbu_slice,bench_translations_per_cycle_min,0.996
tbu_slice,bench_window_end_ns,17697.6
tbu_slice,bench_window_start_ns,3585.6
tbu_slice,cell_area_um2,6779.73
tbu_slice,core_area_um2,23392.9
tbu_slice,die_area_um2,23392.9
tbu_slice,excepted_endpoints,8
tbu_slice,exceptions,6
tbu_slice,hold_slack_ns,0.013227
tbu_slice,max_delays_ns,1.176
tbu_slice,period_ns,1.176
tbu_slice,power_mw,44.4402
tbu_slice,setup_slack_ns,0.021403
tbu_slice,synth_cells,35134
tbu_slice,timed_endpoints,37468
tbu_slice,wire_length_um,343441
