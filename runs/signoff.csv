name,figure,value
shimoni,bench_busy_end_ns,173712
shimoni,bench_busy_start_ns,20233.1
shimoni,bench_idle_end_ns,246600
shimoni,bench_idle_start_ns,174932
shimoni,bench_latency_cycles,30
shimoni,bench_sweep_cycles,1024
shimoni,bench_window_bins,8
shimoni,cell_area_um2,510515
shimoni,core_area_um2,2.81291e+06
shimoni,die_area_um2,2.91224e+06
shimoni,excepted_endpoints,196
shimoni,exceptions,19
shimoni,hold_slack_ns,0.037725
shimoni,latency_beyond_half_window,26
shimoni,max_delays_ns,12.2
shimoni,period_ns,12.207
shimoni,power_mw,102.411
shimoni,setup_slack_ns,0.186722
shimoni,synth_cells,75240
shimoni,timed_endpoints,23900
shimoni,wire_length_um,2.19324e+06
shimoni_eco,bench_busy_end_ns,173712
shimoni_eco,bench_busy_start_ns,20233.1
shimoni_eco,bench_idle_end_ns,246600
shimoni_eco,bench_idle_start_ns,174932
shimoni_eco,bench_latency_cycles,30
shimoni_eco,bench_sweep_cycles,1024
shimoni_eco,bench_window_bins,8
shimoni_eco,cell_area_um2,519786
shimoni_eco,core_area_um2,2.81291e+06
shimoni_eco,die_area_um2,2.91224e+06
shimoni_eco,eco_change_pct,1.69893
shimoni_eco,excepted_endpoints,196
shimoni_eco,exceptions,19
shimoni_eco,hold_slack_ns,0.04928
shimoni_eco,latency_beyond_half_window,26
shimoni_eco,max_delays_ns,12.2
shimoni_eco,period_ns,12.207
shimoni_eco,power_mw,102.948
shimoni_eco,setup_slack_ns,0.244495
shimoni_eco,synth_cells,75240
shimoni_eco,timed_endpoints,23900
shimoni_eco,wire_length_um,2.19678e+06
shimoni_eco2,bench_busy_end_ns,173712
shimoni_eco2,bench_busy_start_ns,20233.1
shimoni_eco2,bench_idle_end_ns,246600
shimoni_eco2,bench_idle_start_ns,174932
shimoni_eco2,bench_latency_cycles,30
shimoni_eco2,bench_sweep_cycles,1024
shimoni_eco2,bench_window_bins,8
shimoni_eco2,cell_area_um2,527684
shimoni_eco2,core_area_um2,2.81291e+06
shimoni_eco2,die_area_um2,2.91224e+06
shimoni_eco2,eco2_change_pct,1.75691
shimoni_eco2,excepted_endpoints,308
shimoni_eco2,exceptions,23
shimoni_eco2,hold_slack_ns,0.048005
shimoni_eco2,latency_beyond_half_window,26
shimoni_eco2,max_delays_ns,12.2
shimoni_eco2,period_ns,12.207
shimoni_eco2,power_mw,103.646
shimoni_eco2,setup_slack_ns,0.289193
shimoni_eco2,synth_cells,75618
shimoni_eco2,timed_endpoints,24532
shimoni_eco2,wire_length_um,2.32921e+06
