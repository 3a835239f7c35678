name,figure,value
xpic,bench_mbaud,26.56
xpic,cell_area_um2,1.31938e+06
xpic,core_area_um2,6.20968e+06
xpic,die_area_um2,6.31771e+06
xpic,excepted_endpoints,7942
xpic,exceptions,16
xpic,hold_slack_ns,0.097336
xpic,max_delays_ns,66
xpic,period_ns,9.411
xpic,power_mw,213.961
xpic,setup_slack_ns,0.574746
xpic,synth_cells,101638
xpic,timed_endpoints,50387
xpic,wire_length_um,4.73001e+06
