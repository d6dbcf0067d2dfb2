name,figure,value
hamilton_wrp,bench_cycles,64253
hamilton_wrp,bench_eye_mpix_per_s,967.6
hamilton_wrp,cell_area_um2,10064.5
hamilton_wrp,core_area_um2,44187.9
hamilton_wrp,die_area_um2,46072.8
hamilton_wrp,excepted_endpoints,1136
hamilton_wrp,exceptions,14
hamilton_wrp,hold_slack_ns,0.004036
hamilton_wrp,max_delays_ns,0.833
hamilton_wrp,period_ns,0.833
hamilton_wrp,power_mw,108.595
hamilton_wrp,setup_slack_ns,0.02218
hamilton_wrp,synth_cells,47179
hamilton_wrp,timed_endpoints,68486
hamilton_wrp,wire_length_um,556927
