name,figure,value
vshader,bench_vertex_cycles,8
vshader,bench_window_end_ns,125336
vshader,bench_window_start_ns,109976
vshader,cell_area_um2,984838
vshader,core_area_um2,2.65558e+06
vshader,die_area_um2,2.72813e+06
vshader,excepted_endpoints,166
vshader,exceptions,12
vshader,hold_slack_ns,-0.01989
vshader,max_delays_ns,7.5
vshader,period_ns,7.5
vshader,power_mw,57.8735
vshader,setup_slack_ns,-2.3506
vshader,synth_cells,87934
vshader,timed_endpoints,24690
vshader,wire_length_um,4.255e+06
