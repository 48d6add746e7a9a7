name,figure,value
shimoni,bench_busy_end_ns,173712
shimoni,bench_busy_start_ns,20233.1
shimoni,bench_idle_end_ns,246600
shimoni,bench_idle_start_ns,174932
shimoni,bench_latency_cycles,30
shimoni,bench_sweep_cycles,1024
shimoni,bench_window_bins,8
shimoni,cell_area_um2,510072
shimoni,core_area_um2,2.81291e+06
shimoni,die_area_um2,2.91224e+06
shimoni,excepted_endpoints,196
shimoni,exceptions,19
shimoni,hold_slack_ns,0.039021
shimoni,latency_beyond_half_window,26
shimoni,max_delays_ns,12.2
shimoni,period_ns,12.207
shimoni,power_mw,102.468
shimoni,setup_slack_ns,-0.890841
shimoni,synth_cells,75248
shimoni,timed_endpoints,23786
shimoni,wire_length_um,2.20846e+06
