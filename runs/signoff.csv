name,figure,value
firefinch,bench_demod_msps,57.6
firefinch,bench_hop_cycles,341
firefinch,bench_image_cycles,1130
firefinch,bench_load_end_ns,552537
firefinch,bench_load_start_ns,162562
firefinch,cell_area_um2,1.90061e+06
firefinch,core_area_um2,5.61216e+06
firefinch,die_area_um2,1.00985e+07
firefinch,excepted_endpoints,17935
firefinch,exceptions,26
firefinch,hold_slack_ns,0.08323
firefinch,max_delays_ns,8.68
firefinch,period_ns,8.68
firefinch,power_mw,64.8199
firefinch,setup_slack_ns,0.312308
firefinch,synth_cells,79796
firefinch,timed_endpoints,108881
firefinch,wire_length_um,7.65165e+06
