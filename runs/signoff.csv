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
skiff_baq,cell_area_um2,630225
skiff_baq,core_area_um2,2.91877e+06
skiff_baq,die_area_um2,5.81292e+06
skiff_baq,excepted_endpoints,2922
skiff_baq,exceptions,47
skiff_baq,hold_slack_ns,0.021496
skiff_baq,max_delays_ns,8.695
skiff_baq,multicycles,6
skiff_baq,period_ns,8.695
skiff_baq,power_mw,104.682
skiff_baq,setup_slack_ns,0.133769
skiff_baq,synth_cells,30351
skiff_baq,timed_endpoints,26352
skiff_baq,wire_length_um,2.53971e+06
