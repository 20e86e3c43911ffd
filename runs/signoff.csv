name,figure,value
lct_tuner,bench_lanes,8
lct_tuner,bench_pass_cycles,2828
lct_tuner,cell_area_um2,1.90255e+06
lct_tuner,core_area_um2,4.45498e+06
lct_tuner,die_area_um2,4.54803e+06
lct_tuner,excepted_endpoints,8608
lct_tuner,exceptions,18
lct_tuner,hold_slack_ns,0.085089
lct_tuner,max_delays_ns,66.25
lct_tuner,multicycles,3
lct_tuner,pass_efficiency,0.995757
lct_tuner,period_ns,6.25
lct_tuner,power_mw,29.636
lct_tuner,setup_slack_ns,0.326678
lct_tuner,synth_cells,103532
lct_tuner,timed_endpoints,62044
lct_tuner,wire_length_um,7.79648e+06
