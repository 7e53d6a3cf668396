name,figure,value
dru,bench_latency_cycles,28
dru,bench_line_cycles,2720
dru,cell_area_um2,649285
dru,core_area_um2,2.78833e+06
dru,die_area_um2,2.91134e+06
dru,excepted_endpoints,184
dru,exceptions,22
dru,hold_slack_ns,0.13241
dru,max_delays_ns,18.417
dru,period_ns,8.417
dru,power_mw,62.675
dru,setup_slack_ns,1.48107
dru,synth_cells,33494
dru,timed_endpoints,24636
dru,wire_length_um,2.95525e+06
dru_eco,cell_area_um2,650023
dru_eco,core_area_um2,2.78833e+06
dru_eco,die_area_um2,2.91134e+06
dru_eco,eco_cells_added_moved,174
dru_eco,excepted_endpoints,184
dru_eco,exceptions,22
dru_eco,hold_slack_ns,0.132393
dru_eco,max_delays_ns,18.417
dru_eco,period_ns,8.417
dru_eco,setup_slack_ns,1.47951
dru_eco,synth_cells,33438
dru_eco,timed_endpoints,24540
dru_eco,wire_length_um,2.9816e+06
