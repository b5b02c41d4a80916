name,figure,value
det_branch,bench_element_interval_cycles,10
det_branch,bench_latency_cycles,73
det_branch,bench_latency_spread_cycles,0
det_branch,bench_workload_end_ns,3521
det_branch,bench_workload_start_ns,623
det_branch,cell_area_um2,9519.85
det_branch,core_area_um2,23033.4
det_branch,die_area_um2,23412.3
det_branch,excepted_endpoints,8
det_branch,exceptions,8
det_branch,hold_slack_ns,0.003072
det_branch,period_ns,0.943
det_branch,power_mw,31.4398
det_branch,setup_slack_ns,0.01839
det_branch,synth_cells,69016
det_branch,timed_endpoints,35713
det_branch,wire_length_um,276224
det_top,bench_element_interval_cycles,10
det_top,bench_latency_cycles,73
det_top,bench_latency_spread_cycles,0
det_top,bench_workload_end_ns,3521
det_top,bench_workload_start_ns,623
det_top,cell_area_um2,13161
det_top,core_area_um2,140561
det_top,die_area_um2,141438
det_top,excepted_endpoints,715
det_top,exceptions,17
det_top,hold_slack_ns,0.005135
det_top,max_delays_ns,10.943
det_top,period_ns,0.943
det_top,power_mw,200.302
det_top,setup_slack_ns,0.011856
det_top,synth_cells,82262
det_top,timed_endpoints,83505
det_top,wire_length_um,795989
