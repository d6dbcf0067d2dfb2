name,figure,value
hamilton_wrp,bench_cycles,64252
hamilton_wrp,bench_eye_mpix_per_s,967.6
hamilton_wrp,cell_area_um2,10504.7
hamilton_wrp,core_area_um2,44187.9
hamilton_wrp,die_area_um2,46072.8
hamilton_wrp,excepted_endpoints,1132
hamilton_wrp,exceptions,14
hamilton_wrp,hold_slack_ns,0.004165
hamilton_wrp,max_delays_ns,1
hamilton_wrp,period_ns,1
hamilton_wrp,power_mw,117.478
hamilton_wrp,setup_slack_ns,0.066052
hamilton_wrp,synth_cells,47468
hamilton_wrp,timed_endpoints,68150
hamilton_wrp,wire_length_um,549126
hamilton_wrp_eco,bench_cycles,64252
hamilton_wrp_eco,bench_eye_mpix_per_s,967.6
hamilton_wrp_eco,cell_area_um2,10504.7
hamilton_wrp_eco,core_area_um2,44187.9
hamilton_wrp_eco,die_area_um2,46072.8
hamilton_wrp_eco,excepted_endpoints,1132
hamilton_wrp_eco,exceptions,14
hamilton_wrp_eco,hold_slack_ns,0.004165
hamilton_wrp_eco,max_delays_ns,1
hamilton_wrp_eco,period_ns,1
hamilton_wrp_eco,power_mw,117.485
hamilton_wrp_eco,setup_slack_ns,0.066056
hamilton_wrp_eco,synth_cells,47273
hamilton_wrp_eco,timed_endpoints,68162
hamilton_wrp_eco,wire_length_um,550030
