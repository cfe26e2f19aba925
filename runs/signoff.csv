name,figure,value
baize_sgw,bench_lane_ops_pct,94.1
baize_sgw,cell_area_um2,2.03117e+06
baize_sgw,core_area_um2,8.25922e+06
baize_sgw,die_area_um2,8.38685e+06
baize_sgw,excepted_endpoints,588
baize_sgw,exceptions,16
baize_sgw,hold_slack_ns,0.037091
baize_sgw,max_delays_ns,47.692
baize_sgw,period_ns,7.692
baize_sgw,power_mw,135.548
baize_sgw,setup_slack_ns,0.164939
baize_sgw,synth_cells,77245
baize_sgw,timed_endpoints,80230
baize_sgw,wire_length_um,8.06968e+06
