name,figure,value
dwln_tile,bench_cycles,16815
dwln_tile,bench_lanes,2
dwln_tile,bench_passthrough_cycles_max,2
dwln_tile,bench_passthrough_cycles_min,2
dwln_tile,bench_run_interval_c384,2688
dwln_tile,bench_run_interval_c96,672
dwln_tile,bench_stats_loop_cycles,22
dwln_tile,cell_area_um2,5937.44
dwln_tile,core_area_um2,9057.33
dwln_tile,die_area_um2,9268.27
dwln_tile,excepted_endpoints,0
dwln_tile,exceptions,2
dwln_tile,hold_slack_ns,0.009181
dwln_tile,period_ns,0.9375
dwln_tile,power_mw,11.4071
dwln_tile,setup_slack_ns,0.04701
dwln_tile,synth_cells,35012
dwln_tile,timed_endpoints,30286
dwln_tile,wire_length_um,179987
dwln_top,bench_cycles,16815
dwln_top,bench_lanes,2
dwln_top,bench_passthrough_cycles_max,2
dwln_top,bench_passthrough_cycles_min,2
dwln_top,bench_run_interval_c384,2688
dwln_top,bench_run_interval_c96,672
dwln_top,bench_stats_loop_cycles,22
dwln_top,cell_area_um2,8550.05
dwln_top,core_area_um2,122674
dwln_top,die_area_um2,122674
dwln_top,excepted_endpoints,243
dwln_top,exceptions,15
dwln_top,hold_slack_ns,-0.014661
dwln_top,max_delays_ns,0.9
dwln_top,period_ns,0.9375
dwln_top,power_mw,247.581
dwln_top,run_interval_c384_share,0.933333
dwln_top,run_interval_c96_share,0.933333
dwln_top,setup_slack_ns,-0.047341
dwln_top,synth_cells,41495
dwln_top,timed_endpoints,44667
dwln_top,wire_length_um,1.38466e+06
