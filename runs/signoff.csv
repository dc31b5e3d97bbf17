name,figure,value
corvallis_afc,bench_bist_cycles,5147
corvallis_afc,bench_derotator_latency,11
corvallis_afc,bench_symbol_cycles,73024
corvallis_afc,bench_window_end_ns,450901
corvallis_afc,bench_window_start_ns,450513
corvallis_afc,cell_area_um2,15909
corvallis_afc,core_area_um2,52970.9
corvallis_afc,core_aspect,1.5
corvallis_afc,die_area_um2,55019.1
corvallis_afc,excepted_endpoints,6364
corvallis_afc,exceptions,17
corvallis_afc,hold_slack_ns,0.006335
corvallis_afc,max_delays_ns,33.0518
corvallis_afc,period_ns,1.01725
corvallis_afc,power_mw,94.8975
corvallis_afc,setup_slack_ns,0.002382
corvallis_afc,synth_cells,118585
corvallis_afc,timed_endpoints,106796
corvallis_afc,wire_length_um,683053
