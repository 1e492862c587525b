name,figure,value
skiff_baq,bench_block_cycles,12260
skiff_baq,bench_coding_cycles,197
skiff_baq,bench_forward_cycles,5240
skiff_baq,bench_inverse_cycles,5270
skiff_baq,bench_load_cycles,517
skiff_baq,bench_mbist_cycles,10299
skiff_baq,bench_multiply_cycles,1036
skiff_baq,bench_pass_latency,12
skiff_baq,bench_power_from_ns,3.86461e+06
skiff_baq,bench_power_to_ns,3.96486e+06
skiff_baq,cell_area_um2,632048
skiff_baq,core_area_um2,2.91877e+06
skiff_baq,die_area_um2,5.81292e+06
skiff_baq,excepted_endpoints,2900
skiff_baq,exceptions,47
skiff_baq,hold_slack_ns,0.023588
skiff_baq,max_delays_ns,8.695
skiff_baq,multicycles,6
skiff_baq,period_ns,8.695
skiff_baq,power_mw,104.272
skiff_baq,setup_slack_ns,0.174703
skiff_baq,synth_cells,30613
skiff_baq,timed_endpoints,26397
skiff_baq,wire_length_um,2.49315e+06
skiff_baq2,bench_block_cycles,6628
skiff_baq2,bench_coding_cycles,197
skiff_baq2,bench_forward_cycles,2680
skiff_baq2,bench_inverse_cycles,2710
skiff_baq2,bench_load_cycles,517
skiff_baq2,bench_mbist_cycles,10299
skiff_baq2,bench_multiply_cycles,524
skiff_baq2,bench_pass_latency,12
skiff_baq2,bench_power_from_ns,3.67241e+06
skiff_baq2,bench_power_to_ns,3.72369e+06
skiff_baq2,cell_area_um2,862353
skiff_baq2,core_area_um2,3.53218e+06
skiff_baq2,die_area_um2,6.66156e+06
skiff_baq2,excepted_endpoints,3012
skiff_baq2,exceptions,47
skiff_baq2,hold_slack_ns,0.042465
skiff_baq2,max_delays_ns,8.695
skiff_baq2,multicycles,6
skiff_baq2,period_ns,8.695
skiff_baq2,power_mw,139.721
skiff_baq2,setup_slack_ns,0.166305
skiff_baq2,synth_cells,43407
skiff_baq2,timed_endpoints,32761
skiff_baq2,wire_length_um,3.63504e+06
