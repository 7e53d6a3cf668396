name,figure,value
dru,bench_latency_cycles,28
dru,bench_line_cycles,2720
dru,cell_area_um2,657190
dru,core_area_um2,2.78833e+06
dru,die_area_um2,2.91134e+06
dru,excepted_endpoints,184
dru,exceptions,22
dru,hold_slack_ns,0.117213
dru,max_delays_ns,18.417
dru,period_ns,8.417
dru,power_mw,63.5112
dru,setup_slack_ns,1.43469
dru,synth_cells,33494
dru,timed_endpoints,24828
dru,wire_length_um,2.97163e+06
dru_60fps,bench_latency_cycles,30
dru_60fps,bench_line_cycles,2720
dru_60fps,cell_area_um2,659384
dru_60fps,core_area_um2,2.78833e+06
dru_60fps,die_area_um2,2.91134e+06
dru_60fps,excepted_endpoints,184
dru_60fps,exceptions,22
dru_60fps,hold_slack_ns,0.13119
dru_60fps,max_delays_ns,16.313
dru_60fps,period_ns,6.313
dru_60fps,power_mw,85.4436
dru_60fps,setup_slack_ns,0.088924
dru_60fps,synth_cells,33645
dru_60fps,timed_endpoints,24828
dru_60fps,wire_length_um,3.21439e+06
dru_eco,cell_area_um2,657941
dru_eco,core_area_um2,2.78833e+06
dru_eco,die_area_um2,2.91134e+06
dru_eco,eco_cells_added_moved,174
dru_eco,excepted_endpoints,184
dru_eco,exceptions,22
dru_eco,hold_slack_ns,0.117439
dru_eco,max_delays_ns,18.417
dru_eco,period_ns,8.417
dru_eco,setup_slack_ns,1.43256
dru_eco,synth_cells,33438
dru_eco,timed_endpoints,24732
dru_eco,wire_length_um,2.99823e+06
dru_metal_eco,bench_latency_cycles,28
dru_metal_eco,bench_line_cycles,2720
dru_metal_eco,cell_area_um2,657190
dru_metal_eco,core_area_um2,2.78833e+06
dru_metal_eco,die_area_um2,2.91134e+06
dru_metal_eco,excepted_endpoints,184
dru_metal_eco,exceptions,22
dru_metal_eco,hold_slack_ns,0.11744
dru_metal_eco,max_delays_ns,18.417
dru_metal_eco,period_ns,8.417
dru_metal_eco,power_mw,63.5328
dru_metal_eco,setup_slack_ns,1.43557
dru_metal_eco,synth_cells,33539
dru_metal_eco,timed_endpoints,24830
dru_metal_eco,wire_length_um,2.9831e+06
