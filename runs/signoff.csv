name,figure,value
xpress_engine,bench_build_cycles,1605
xpress_engine,bench_page_cycles,8060
xpress_engine,cell_area_um2,4206.2
xpress_engine,core_area_um2,14407.6
xpress_engine,die_area_um2,19147.6
xpress_engine,excepted_endpoints,0
xpress_engine,exceptions,2
xpress_engine,hold_slack_ns,0.009395
xpress_engine,period_ns,0.909
xpress_engine,power_mw,67.5448
xpress_engine,setup_slack_ns,0.0596
xpress_engine,synth_cells,26653
xpress_engine,timed_endpoints,26922
xpress_engine,wire_length_um,209645
xpress_engine_eco,bench_build_cycles,1605
xpress_engine_eco,bench_page_cycles,8060
xpress_engine_eco,cell_area_um2,4206.3
xpress_engine_eco,core_area_um2,14407.6
xpress_engine_eco,die_area_um2,19147.6
xpress_engine_eco,excepted_endpoints,0
xpress_engine_eco,exceptions,2
xpress_engine_eco,hold_slack_ns,0.009332
xpress_engine_eco,period_ns,0.909
xpress_engine_eco,power_mw,67.5451
xpress_engine_eco,setup_slack_ns,0.058748
xpress_engine_eco,synth_cells,26655
xpress_engine_eco,timed_endpoints,26922
xpress_engine_eco,wire_length_um,209740
xpress_top,bench_bytes_per_kcycle,4083
xpress_top,cell_area_um2,1557.93
xpress_top,core_area_um2,196086
xpress_top,die_area_um2,198154
xpress_top,excepted_endpoints,80
xpress_top,exceptions,12
xpress_top,hold_slack_ns,0.010058
xpress_top,max_delays_ns,12.727
xpress_top,period_ns,0.909
xpress_top,power_mw,545.668
xpress_top,setup_slack_ns,0.039554
xpress_top,synth_cells,6056
xpress_top,timed_endpoints,9092
xpress_top,wire_length_um,549309
xpress_top_eco,bench_bytes_per_kcycle,4083
xpress_top_eco,cell_area_um2,1557.93
xpress_top_eco,core_area_um2,196086
xpress_top_eco,die_area_um2,198154
xpress_top_eco,excepted_endpoints,80
xpress_top_eco,exceptions,12
xpress_top_eco,hold_slack_ns,0.010058
xpress_top_eco,max_delays_ns,12.727
xpress_top_eco,period_ns,0.909
xpress_top_eco,power_mw,545.671
xpress_top_eco,setup_slack_ns,0.039554
xpress_top_eco,synth_cells,6056
xpress_top_eco,timed_endpoints,9092
xpress_top_eco,wire_length_um,549309
