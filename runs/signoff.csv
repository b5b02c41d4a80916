name,figure,value
det_branch,bench_element_interval_cycles,10
det_branch,bench_latency_cycles,73
det_branch,bench_latency_spread_cycles,0
det_branch,bench_workload_end_ns,3519
det_branch,bench_workload_start_ns,623
det_branch,cell_area_um2,9604.02
det_branch,core_area_um2,21930.7
det_branch,die_area_um2,22296
det_branch,excepted_endpoints,8
det_branch,exceptions,8
det_branch,hold_slack_ns,-0.036716
det_branch,period_ns,0.943
det_branch,power_mw,31.5179
det_branch,setup_slack_ns,0.031291
det_branch,synth_cells,68968
det_branch,timed_endpoints,35713
det_branch,wire_length_um,279366
