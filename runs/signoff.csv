name,figure,value
dbf_engine,bench_filter_cycles,1370
dbf_engine,bench_window_cycles,593
dbf_engine,cell_area_um2,9872.37
dbf_engine,core_area_um2,20568.8
dbf_engine,die_area_um2,21097.8
dbf_engine,excepted_endpoints,0
dbf_engine,exceptions,1
dbf_engine,hold_slack_ns,0.001651
dbf_engine,period_ns,0.943
dbf_engine,power_mw,34.8052
dbf_engine,setup_slack_ns,0.001738
dbf_engine,synth_cells,65489
dbf_engine,timed_endpoints,40262
dbf_engine,wire_length_um,487862
