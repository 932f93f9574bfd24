name,figure,value
pgdir_slice,bench_idle_latency_cycles,11
pgdir_slice,bench_lookups_per_kcycle,2000
pgdir_slice,bench_random_lookups_per_kcycle,1493
pgdir_slice,bench_slice_lookups_per_kcycle,500
pgdir_slice,bench_slow_snoop_lookups_per_kcycle,1553
pgdir_slice,cell_area_um2,1667.98
pgdir_slice,core_area_um2,10646.1
pgdir_slice,die_area_um2,11097
pgdir_slice,excepted_endpoints,0
pgdir_slice,exceptions,1
pgdir_slice,hold_slack_ns,0.007353
pgdir_slice,period_ns,0.952
pgdir_slice,power_mw,34.5428
pgdir_slice,setup_slack_ns,0.131464
pgdir_slice,synth_cells,8798
pgdir_slice,timed_endpoints,7958
pgdir_slice,wire_length_um,82603.1
pgdir_slice-eco,bench_idle_latency_cycles,11
pgdir_slice-eco,bench_lookups_per_kcycle,2000
pgdir_slice-eco,bench_random_lookups_per_kcycle,1493
pgdir_slice-eco,bench_slice_lookups_per_kcycle,500
pgdir_slice-eco,bench_slow_snoop_lookups_per_kcycle,1553
pgdir_slice-eco,cell_area_um2,1667.98
pgdir_slice-eco,core_area_um2,10646.1
pgdir_slice-eco,die_area_um2,11097
pgdir_slice-eco,excepted_endpoints,0
pgdir_slice-eco,exceptions,1
pgdir_slice-eco,hold_slack_ns,0.004922
pgdir_slice-eco,period_ns,0.952
pgdir_slice-eco,power_mw,34.5597
pgdir_slice-eco,setup_slack_ns,0.094893
pgdir_slice-eco,synth_cells,8912
pgdir_slice-eco,timed_endpoints,7974
pgdir_slice-eco,wire_length_um,88109.1
pgdir_top,bench_idle_latency_cycles,11
pgdir_top,bench_lookups_per_kcycle,2000
pgdir_top,bench_random_lookups_per_kcycle,1493
pgdir_top,bench_slice_lookups_per_kcycle,500
pgdir_top,bench_slow_snoop_lookups_per_kcycle,1553
pgdir_top,cell_area_um2,6530.79
pgdir_top,core_area_um2,59925.7
pgdir_top,die_area_um2,59925.7
pgdir_top,excepted_endpoints,184
pgdir_top,exceptions,8
pgdir_top,hold_slack_ns,0.001171
pgdir_top,max_delays_ns,15
pgdir_top,period_ns,1
pgdir_top,power_mw,187.928
pgdir_top,setup_slack_ns,0.001339
pgdir_top,synth_cells,38408
pgdir_top,timed_endpoints,30436
pgdir_top,wire_length_um,571069
pgdir_top-eco,bench_idle_latency_cycles,11
pgdir_top-eco,bench_lookups_per_kcycle,2000
pgdir_top-eco,bench_random_lookups_per_kcycle,1493
pgdir_top-eco,bench_slice_lookups_per_kcycle,500
pgdir_top-eco,bench_slow_snoop_lookups_per_kcycle,1553
pgdir_top-eco,cell_area_um2,6530.79
pgdir_top-eco,core_area_um2,59925.7
pgdir_top-eco,die_area_um2,59925.7
pgdir_top-eco,excepted_endpoints,184
pgdir_top-eco,exceptions,8
pgdir_top-eco,hold_slack_ns,0.001171
pgdir_top-eco,max_delays_ns,15
pgdir_top-eco,period_ns,1
pgdir_top-eco,power_mw,187.993
pgdir_top-eco,setup_slack_ns,0.001339
pgdir_top-eco,synth_cells,38408
pgdir_top-eco,timed_endpoints,30436
pgdir_top-eco,wire_length_um,571069
