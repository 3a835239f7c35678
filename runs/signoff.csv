name,figure,value
xpic,bench_mbaud,26.56
xpic,cell_area_um2,1.36201e+06
xpic,core_area_um2,6.20968e+06
xpic,die_area_um2,6.31771e+06
xpic,excepted_endpoints,8124
xpic,exceptions,16
xpic,hold_slack_ns,0.116579
xpic,max_delays_ns,66
xpic,period_ns,9.411
xpic,power_mw,218.187
xpic,setup_slack_ns,0.143472
xpic,synth_cells,105207
xpic,timed_endpoints,51408
xpic,wire_length_um,4.91381e+06
xpic_eco,bench_mbaud,26.56
xpic_eco,cell_area_um2,1.31938e+06
xpic_eco,core_area_um2,6.20968e+06
xpic_eco,die_area_um2,6.31771e+06
xpic_eco,excepted_endpoints,7942
xpic_eco,exceptions,16
xpic_eco,hold_slack_ns,0.097633
xpic_eco,max_delays_ns,66
xpic_eco,period_ns,9.411
xpic_eco,power_mw,213.97
xpic_eco,setup_slack_ns,0.574746
xpic_eco,synth_cells,100175
xpic_eco,timed_endpoints,50387
xpic_eco,wire_length_um,4.73294e+06
