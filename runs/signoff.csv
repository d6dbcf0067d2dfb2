name,figure,value
hamilton_wrp,bench_cycles,64253
hamilton_wrp,bench_eye_mpix_per_s,967.6
hamilton_wrp,cell_area_um2,10111.5
hamilton_wrp,core_area_um2,44187.9
hamilton_wrp,die_area_um2,46072.8
hamilton_wrp,excepted_endpoints,1136
hamilton_wrp,exceptions,14
hamilton_wrp,hold_slack_ns,0.004457
hamilton_wrp,max_delays_ns,0.833
hamilton_wrp,period_ns,0.833
hamilton_wrp,power_mw,109.034
hamilton_wrp,setup_slack_ns,0.036505
hamilton_wrp,synth_cells,47179
hamilton_wrp,timed_endpoints,68342
hamilton_wrp,wire_length_um,561044
