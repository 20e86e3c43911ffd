name,figure,value
lct_tuner,bench_lanes,8
lct_tuner,bench_pass_cycles,2828
lct_tuner,cell_area_um2,1.89616e+06
lct_tuner,core_area_um2,4.45498e+06
lct_tuner,die_area_um2,4.54803e+06
lct_tuner,excepted_endpoints,2286
lct_tuner,exceptions,18
lct_tuner,hold_slack_ns,0.072952
lct_tuner,max_delays_ns,66.25
lct_tuner,multicycles,3
lct_tuner,pass_efficiency,0.995757
lct_tuner,period_ns,6.25
lct_tuner,power_mw,26.1128
lct_tuner,setup_slack_ns,0.336644
lct_tuner,synth_cells,103523
lct_tuner,timed_endpoints,61412
lct_tuner,wire_length_um,7.56947e+06
