name,figure,value
dru,bench_latency_cycles,28
dru,bench_line_cycles,2720
dru,bench_line_pixels,1280
dru,cell_area_um2,662439
dru,core_area_um2,2.78833e+06
dru,die_area_um2,2.91134e+06
dru,excepted_endpoints,184
dru,exceptions,22
dru,hold_slack_ns,0.128832
dru,max_delays_ns,18.417
dru,period_ns,8.417
dru,power_mw,33.836
dru,setup_slack_ns,1.10639
dru,synth_cells,32800
dru,timed_endpoints,25018
dru,wire_length_um,3.00675e+06
dru_60fps,bench_latency_cycles,30
dru_60fps,bench_line_cycles,2720
dru_60fps,bench_line_pixels,1280
dru_60fps,cell_area_um2,651027
dru_60fps,core_area_um2,2.78833e+06
dru_60fps,die_area_um2,2.91134e+06
dru_60fps,excepted_endpoints,184
dru_60fps,exceptions,22
dru_60fps,hold_slack_ns,0.135584
dru_60fps,max_delays_ns,16.313
dru_60fps,period_ns,6.313
dru_60fps,power_mw,44.0052
dru_60fps,setup_slack_ns,0.188224
dru_60fps,synth_cells,32859
dru_60fps,timed_endpoints,25006
dru_60fps,wire_length_um,3.14744e+06
dru_compact,bench_latency_cycles,28
dru_compact,bench_line_cycles,2720
dru_compact,bench_line_pixels,1280
dru_compact,cell_area_um2,647238
dru_compact,core_area_um2,2.19656e+06
dru_compact,die_area_um2,2.3061e+06
dru_compact,excepted_endpoints,184
dru_compact,exceptions,22
dru_compact,hold_slack_ns,0.127877
dru_compact,max_delays_ns,18.417
dru_compact,period_ns,8.417
dru_compact,power_mw,33.2916
dru_compact,setup_slack_ns,1.03827
dru_compact,synth_cells,32800
dru_compact,timed_endpoints,24938
dru_compact,wire_length_um,2.72995e+06
dru_compact_eco,cell_area_um2,648996
dru_compact_eco,core_area_um2,2.19656e+06
dru_compact_eco,die_area_um2,2.3061e+06
dru_compact_eco,eco_cells_added_moved,209
dru_compact_eco,excepted_endpoints,184
dru_compact_eco,exceptions,22
dru_compact_eco,hold_slack_ns,0.127878
dru_compact_eco,max_delays_ns,18.417
dru_compact_eco,period_ns,8.417
dru_compact_eco,setup_slack_ns,0.842685
dru_compact_eco,synth_cells,33160
dru_compact_eco,timed_endpoints,24854
dru_compact_eco,wire_length_um,2.774e+06
dru_eco,cell_area_um2,664177
dru_eco,core_area_um2,2.78833e+06
dru_eco,die_area_um2,2.91134e+06
dru_eco,eco_cells_added_moved,207
dru_eco,excepted_endpoints,184
dru_eco,exceptions,22
dru_eco,hold_slack_ns,0.128819
dru_eco,max_delays_ns,18.417
dru_eco,period_ns,8.417
dru_eco,setup_slack_ns,0.377482
dru_eco,synth_cells,33160
dru_eco,timed_endpoints,24934
dru_eco,wire_length_um,3.05158e+06
dru_metal_eco,bench_latency_cycles,28
dru_metal_eco,bench_line_cycles,2720
dru_metal_eco,bench_line_pixels,1280
dru_metal_eco,cell_area_um2,662439
dru_metal_eco,core_area_um2,2.78833e+06
dru_metal_eco,die_area_um2,2.91134e+06
dru_metal_eco,excepted_endpoints,184
dru_metal_eco,exceptions,22
dru_metal_eco,hold_slack_ns,0.128832
dru_metal_eco,max_delays_ns,18.417
dru_metal_eco,period_ns,8.417
dru_metal_eco,power_mw,33.8486
dru_metal_eco,setup_slack_ns,1.10735
dru_metal_eco,synth_cells,33149
dru_metal_eco,timed_endpoints,25020
dru_metal_eco,wire_length_um,3.02012e+06
dru_wide,bench_latency_cycles,28
dru_wide,bench_line_cycles,8704
dru_wide,bench_line_pixels,4096
dru_wide,cell_area_um2,657283
dru_wide,core_area_um2,4.03017e+06
dru_wide,cycles_per_pixel,2.125
dru_wide,die_area_um2,4.17781e+06
dru_wide,excepted_endpoints,184
dru_wide,exceptions,22
dru_wide,hold_slack_ns,0.130043
dru_wide,max_delays_ns,18.417
dru_wide,period_ns,8.417
dru_wide,power_mw,35.5142
dru_wide,setup_slack_ns,1.13303
dru_wide,synth_cells,32775
dru_wide,timed_endpoints,25308
dru_wide,wire_length_um,3.07385e+06
dru_wide_eco,cell_area_um2,659166
dru_wide_eco,core_area_um2,4.03017e+06
dru_wide_eco,die_area_um2,4.17781e+06
dru_wide_eco,eco_cells_added_moved,224
dru_wide_eco,excepted_endpoints,184
dru_wide_eco,exceptions,22
dru_wide_eco,hold_slack_ns,0.10976
dru_wide_eco,max_delays_ns,18.417
dru_wide_eco,period_ns,8.417
dru_wide_eco,setup_slack_ns,0.413902
dru_wide_eco,synth_cells,32888
dru_wide_eco,timed_endpoints,25224
dru_wide_eco,wire_length_um,3.1101e+06
