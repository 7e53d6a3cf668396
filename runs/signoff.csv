name,figure,value
dru,bench_latency_cycles,28
dru,bench_line_cycles,2720
dru,cell_area_um2,653311
dru,core_area_um2,2.78833e+06
dru,die_area_um2,2.91134e+06
dru,excepted_endpoints,184
dru,exceptions,22
dru,hold_slack_ns,0.120152
dru,max_delays_ns,18.417
dru,period_ns,8.417
dru,power_mw,62.9876
dru,setup_slack_ns,0.875808
dru,synth_cells,33494
dru,timed_endpoints,24636
dru,wire_length_um,3.05105e+06
dru_60fps,bench_latency_cycles,30
dru_60fps,bench_line_cycles,2720
dru_60fps,cell_area_um2,650938
dru_60fps,core_area_um2,2.78833e+06
dru_60fps,die_area_um2,2.91134e+06
dru_60fps,excepted_endpoints,184
dru_60fps,exceptions,22
dru_60fps,hold_slack_ns,0.141375
dru_60fps,max_delays_ns,16.313
dru_60fps,period_ns,6.313
dru_60fps,power_mw,84.7891
dru_60fps,setup_slack_ns,0.085798
dru_60fps,synth_cells,33645
dru_60fps,timed_endpoints,24636
dru_60fps,wire_length_um,3.17227e+06
dru_eco,cell_area_um2,654019
dru_eco,core_area_um2,2.78833e+06
dru_eco,die_area_um2,2.91134e+06
dru_eco,eco_cells_added_moved,173
dru_eco,excepted_endpoints,184
dru_eco,exceptions,22
dru_eco,hold_slack_ns,0.120152
dru_eco,max_delays_ns,18.417
dru_eco,period_ns,8.417
dru_eco,setup_slack_ns,0.874808
dru_eco,synth_cells,33438
dru_eco,timed_endpoints,24540
dru_eco,wire_length_um,3.07731e+06
