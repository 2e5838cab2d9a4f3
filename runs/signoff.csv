name,figure,value
firefinch,bench_demod_msps,57.6
firefinch,bench_hop_cycles,341
firefinch,bench_image_cycles,1130
firefinch,bench_load_end_ns,552537
firefinch,bench_load_start_ns,162562
firefinch,cell_area_um2,1.70563e+06
firefinch,core_area_um2,5.61216e+06
firefinch,die_area_um2,1.00985e+07
firefinch,excepted_endpoints,16922
firefinch,exceptions,26
firefinch,hold_slack_ns,0.072981
firefinch,max_delays_ns,8.68
firefinch,period_ns,8.68
firefinch,power_mw,63.2412
firefinch,setup_slack_ns,0.342439
firefinch,synth_cells,68335
firefinch,timed_endpoints,100637
firefinch,wire_length_um,6.15154e+06
