name,figure,value
xpic,bench_mbaud,26.56
xpic,cell_area_um2,1.29346e+06
xpic,core_area_um2,6.20968e+06
xpic,die_area_um2,6.31771e+06
xpic,excepted_endpoints,7940
xpic,exceptions,16
xpic,hold_slack_ns,0.083899
xpic,max_delays_ns,66
xpic,period_ns,9.411
xpic,power_mw,212.629
xpic,setup_slack_ns,0.670142
xpic,synth_cells,101638
xpic,timed_endpoints,50392
xpic,wire_length_um,4.67873e+06
