name,figure,value
lct_tuner,bench_lanes,8
lct_tuner,bench_pass_cycles,2828
lct_tuner,cell_area_um2,1.8834e+06
lct_tuner,core_area_um2,4.45498e+06
lct_tuner,die_area_um2,4.54803e+06
lct_tuner,excepted_endpoints,8610
lct_tuner,exceptions,18
lct_tuner,hold_slack_ns,0.110422
lct_tuner,max_delays_ns,66.25
lct_tuner,multicycles,3
lct_tuner,pass_efficiency,0.995757
lct_tuner,period_ns,6.25
lct_tuner,power_mw,26.2145
lct_tuner,setup_slack_ns,0.307918
lct_tuner,synth_cells,102971
lct_tuner,timed_endpoints,62064
lct_tuner,wire_length_um,7.69835e+06
