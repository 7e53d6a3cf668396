name,figure,value
dru,bench_latency_cycles,28
dru,bench_line_cycles,2720
dru,bench_line_pixels,1280
dru,cell_area_um2,662439
dru,core_area_um2,2.78833e+06
dru,die_area_um2,2.91134e+06
dru,excepted_endpoints,9882
dru,exceptions,27
dru,hold_slack_ns,0.067456
dru,max_delays_ns,63.917
dru,period_ns,8.417
dru,power_mw,33.836
dru,setup_slack_ns,0.737612
dru,synth_cells,32800
dru,timed_endpoints,29864
dru,wire_length_um,3.00675e+06
dru_60fps,bench_latency_cycles,30
dru_60fps,bench_line_cycles,2720
dru_60fps,bench_line_pixels,1280
dru_60fps,cell_area_um2,656337
dru_60fps,core_area_um2,2.78833e+06
dru_60fps,die_area_um2,2.91134e+06
dru_60fps,excepted_endpoints,9862
dru_60fps,exceptions,25
dru_60fps,hold_slack_ns,0.137292
dru_60fps,max_delays_ns,57.813
dru_60fps,period_ns,6.313
dru_60fps,power_mw,44.9805
dru_60fps,setup_slack_ns,0.390377
dru_60fps,synth_cells,32857
dru_60fps,timed_endpoints,29815
dru_60fps,wire_length_um,3.16054e+06
dru_compact,bench_latency_cycles,28
dru_compact,bench_line_cycles,2720
dru_compact,bench_line_pixels,1280
dru_compact,cell_area_um2,647238
dru_compact,core_area_um2,2.19656e+06
dru_compact,die_area_um2,2.3061e+06
dru_compact,excepted_endpoints,9842
dru_compact,exceptions,27
dru_compact,hold_slack_ns,0.080096
dru_compact,max_delays_ns,63.917
dru_compact,period_ns,8.417
dru_compact,power_mw,33.2916
dru_compact,setup_slack_ns,0.761584
dru_compact,synth_cells,32800
dru_compact,timed_endpoints,29764
dru_compact,wire_length_um,2.72995e+06
dru_compact_eco,cell_area_um2,648996
dru_compact_eco,core_area_um2,2.19656e+06
dru_compact_eco,die_area_um2,2.3061e+06
dru_compact_eco,eco_cells_added_moved,209
dru_compact_eco,excepted_endpoints,9842
dru_compact_eco,exceptions,27
dru_compact_eco,hold_slack_ns,0.080194
dru_compact_eco,max_delays_ns,63.917
dru_compact_eco,period_ns,8.417
dru_compact_eco,setup_slack_ns,0.761581
dru_compact_eco,synth_cells,33160
dru_compact_eco,timed_endpoints,29680
dru_compact_eco,wire_length_um,2.774e+06
dru_eco,cell_area_um2,664177
dru_eco,core_area_um2,2.78833e+06
dru_eco,die_area_um2,2.91134e+06
dru_eco,eco_cells_added_moved,207
dru_eco,excepted_endpoints,9882
dru_eco,exceptions,27
dru_eco,hold_slack_ns,0.067419
dru_eco,max_delays_ns,63.917
dru_eco,period_ns,8.417
dru_eco,setup_slack_ns,0.377482
dru_eco,synth_cells,33160
dru_eco,timed_endpoints,29780
dru_eco,wire_length_um,3.05158e+06
dru_metal_eco,bench_latency_cycles,28
dru_metal_eco,bench_line_cycles,2720
dru_metal_eco,bench_line_pixels,1280
dru_metal_eco,cell_area_um2,662439
dru_metal_eco,core_area_um2,2.78833e+06
dru_metal_eco,die_area_um2,2.91134e+06
dru_metal_eco,excepted_endpoints,9882
dru_metal_eco,exceptions,27
dru_metal_eco,hold_slack_ns,0.067507
dru_metal_eco,max_delays_ns,63.917
dru_metal_eco,period_ns,8.417
dru_metal_eco,power_mw,33.8486
dru_metal_eco,setup_slack_ns,0.737609
dru_metal_eco,synth_cells,33149
dru_metal_eco,timed_endpoints,29866
dru_metal_eco,wire_length_um,3.02012e+06
dru_wide,bench_latency_cycles,28
dru_wide,bench_line_cycles,8704
dru_wide,bench_line_pixels,4096
dru_wide,cell_area_um2,657236
dru_wide,core_area_um2,4.03017e+06
dru_wide,cycles_per_pixel,2.125
dru_wide,die_area_um2,4.17781e+06
dru_wide,excepted_endpoints,9974
dru_wide,exceptions,27
dru_wide,hold_slack_ns,0.130043
dru_wide,max_delays_ns,63.917
dru_wide,period_ns,8.417
dru_wide,power_mw,35.514
dru_wide,setup_slack_ns,0.669697
dru_wide,synth_cells,32775
dru_wide,timed_endpoints,30200
dru_wide,wire_length_um,3.07381e+06
dru_wide_eco,cell_area_um2,659121
dru_wide_eco,core_area_um2,4.03017e+06
dru_wide_eco,die_area_um2,4.17781e+06
dru_wide_eco,eco_cells_added_moved,224
dru_wide_eco,excepted_endpoints,9974
dru_wide_eco,exceptions,27
dru_wide_eco,hold_slack_ns,0.109929
dru_wide_eco,max_delays_ns,63.917
dru_wide_eco,period_ns,8.417
dru_wide_eco,setup_slack_ns,0.669697
dru_wide_eco,synth_cells,32888
dru_wide_eco,timed_endpoints,30116
dru_wide_eco,wire_length_um,3.11025e+06
