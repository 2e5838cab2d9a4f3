name,figure,value
firefinch,bench_demod_msps,57.6
firefinch,bench_hop_cycles,341
firefinch,bench_image_cycles,1130
firefinch,cell_area_um2,1.65629e+06
firefinch,core_area_um2,5.61216e+06
firefinch,die_area_um2,1.00985e+07
firefinch,excepted_endpoints,16600
firefinch,exceptions,25
firefinch,hold_slack_ns,-0.748833
firefinch,max_delays_ns,8.68
firefinch,period_ns,8.68
firefinch,power_mw,52.9687
firefinch,setup_slack_ns,-0.552687
firefinch,synth_cells,67980
firefinch,timed_endpoints,99822
firefinch,wire_length_um,6.27627e+06
