name,figure,value
halley,bench_conflict_throughput,1
halley,bench_throughput,2
halley,bench_workload_end_ns,1335.18
halley,bench_workload_start_ns,519.18
halley,cell_area_um2,8479.6
halley,core_area_um2,37182.1
halley,die_area_um2,38071.4
halley,excepted_endpoints,1440
halley,exceptions,12
halley,hold_slack_ns,0.011779
halley,max_delays_ns,5.68
halley,period_ns,0.68
halley,power_mw,108.625
halley,setup_slack_ns,0.02075
halley,synth_cells,39520
halley,timed_endpoints,98020
halley,wire_length_um,554557
halley_exit,bench_conflict_throughput,1
halley_exit,bench_throughput,2
halley_exit,bench_workload_end_ns,1231.03
halley_exit,bench_workload_start_ns,479.829
halley_exit,cell_area_um2,8859.54
halley_exit,core_area_um2,37182.1
halley_exit,die_area_um2,38071.4
halley_exit,excepted_endpoints,1408
halley_exit,exceptions,12
halley_exit,hold_slack_ns,0.012044
halley_exit,max_delays_ns,5.625
halley_exit,period_ns,0.625
halley_exit,power_mw,123.664
halley_exit,setup_slack_ns,0.005056
halley_exit,synth_cells,40223
halley_exit,timed_endpoints,98795
halley_exit,wire_length_um,635093
halley_fast,bench_conflict_throughput,1
halley_fast,bench_throughput,2
halley_fast,bench_workload_end_ns,1231.03
halley_fast,bench_workload_start_ns,479.829
halley_fast,cell_area_um2,8859.54
halley_fast,core_area_um2,37182.1
halley_fast,die_area_um2,38071.4
halley_fast,excepted_endpoints,1408
halley_fast,exceptions,12
halley_fast,hold_slack_ns,0.012044
halley_fast,max_delays_ns,5.625
halley_fast,period_ns,0.625
halley_fast,power_mw,123.651
halley_fast,setup_slack_ns,0.005575
halley_fast,synth_cells,40132
halley_fast,timed_endpoints,98795
halley_fast,wire_length_um,634593
halley_lp,bench_conflict_throughput,1
halley_lp,bench_throughput,2
halley_lp,bench_workload_end_ns,1231.03
halley_lp,bench_workload_start_ns,479.829
halley_lp,cell_area_um2,8828.19
halley_lp,core_area_um2,37182.1
halley_lp,die_area_um2,38071.4
halley_lp,excepted_endpoints,1472
halley_lp,exceptions,12
halley_lp,hold_slack_ns,0.006145
halley_lp,max_delays_ns,5.625
halley_lp,period_ns,0.625
halley_lp,power_mw,110.986
halley_lp,setup_slack_ns,0.00623
halley_lp,synth_cells,41501
halley_lp,timed_endpoints,98900
halley_lp,wire_length_um,582023
halley_stop,bench_conflict_throughput,1
halley_stop,bench_throughput,2
halley_stop,bench_workload_end_ns,1335.18
halley_stop,bench_workload_start_ns,519.18
halley_stop,cell_area_um2,8519.65
halley_stop,core_area_um2,37182.1
halley_stop,die_area_um2,38071.4
halley_stop,excepted_endpoints,1440
halley_stop,exceptions,12
halley_stop,hold_slack_ns,0.011754
halley_stop,max_delays_ns,5.68
halley_stop,period_ns,0.68
halley_stop,power_mw,108.907
halley_stop,setup_slack_ns,0.02075
halley_stop,synth_cells,39715
halley_stop,timed_endpoints,98300
halley_stop,wire_length_um,560510
