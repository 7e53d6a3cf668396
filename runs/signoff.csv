name,figure,value
dru,bench_latency_cycles,28
dru,bench_line_cycles,2720
dru,cell_area_um2,659097
dru,core_area_um2,2.78833e+06
dru,die_area_um2,2.91134e+06
dru,excepted_endpoints,180
dru,exceptions,20
dru,hold_slack_ns,0.121889
dru,max_delays_ns,18.417
dru,period_ns,8.417
dru,power_mw,62.8199
dru,setup_slack_ns,0.972238
dru,synth_cells,33494
dru,timed_endpoints,24644
dru,wire_length_um,3.05132e+06
