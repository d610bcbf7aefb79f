name,figure,value
hist_engine,bench_drop_per_kupdate,27.892
hist_engine,bench_steady_end_ns,11995.8
hist_engine,bench_steady_start_ns,3093.55
hist_engine,bench_updates_per_kcycle,4000
hist_engine,cell_area_um2,684673
hist_engine,core_area_um2,2.66931e+06
hist_engine,die_area_um2,2.74542e+06
hist_engine,excepted_endpoints,324
hist_engine,exceptions,27
hist_engine,hold_slack_ns,0.069411
hist_engine,max_delays_ns,6.9
hist_engine,multicycles,1
hist_engine,period_ns,6.944
hist_engine,power_mw,67.4882
hist_engine,setup_slack_ns,0.317891
hist_engine,synth_cells,27459
hist_engine,timed_endpoints,22945
hist_engine,wire_length_um,2.75586e+06
hist_engine_eco,bench_drop_per_kupdate,27.892
hist_engine_eco,bench_updates_per_kcycle,4000
hist_engine_eco,cell_area_um2,709234
hist_engine_eco,core_area_um2,2.66931e+06
hist_engine_eco,die_area_um2,2.74542e+06
hist_engine_eco,excepted_endpoints,324
hist_engine_eco,exceptions,27
hist_engine_eco,hold_slack_ns,0.080329
hist_engine_eco,max_delays_ns,6.9
hist_engine_eco,multicycles,1
hist_engine_eco,period_ns,6.944
hist_engine_eco,power_mw,59.9076
hist_engine_eco,setup_slack_ns,0.358947
hist_engine_eco,synth_cells,28725
hist_engine_eco,timed_endpoints,22903
hist_engine_eco,wire_length_um,2.74345e+06
hist_engine_whole,bench_drop_per_kupdate,27.892
hist_engine_whole,bench_steady_end_ns,11995.8
hist_engine_whole,bench_steady_start_ns,3093.55
hist_engine_whole,bench_updates_per_kcycle,4000
hist_engine_whole,cell_area_um2,684673
hist_engine_whole,core_area_um2,2.66931e+06
hist_engine_whole,die_area_um2,2.74542e+06
hist_engine_whole,excepted_endpoints,324
hist_engine_whole,exceptions,27
hist_engine_whole,hold_slack_ns,0.069411
hist_engine_whole,max_delays_ns,6.9
hist_engine_whole,multicycles,1
hist_engine_whole,period_ns,6.944
hist_engine_whole,power_mw,39.4577
hist_engine_whole,setup_slack_ns,0.317891
hist_engine_whole,synth_cells,27459
hist_engine_whole,timed_endpoints,22945
hist_engine_whole,wire_length_um,2.75586e+06
