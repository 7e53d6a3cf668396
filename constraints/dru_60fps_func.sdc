# 60 fps speed grade: the core clock at 158.4 MHz, twice the sensors' 79.2 MHz pixel clock
# the core period is set here once; every bound below that follows it is derived from it
set core_period 6.313
# matcher link: 65% of the core period, rounded up to the picosecond
set matcher_budget [expr {ceil(0.65 * $core_period * 1000.0) / 1000.0}]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_out -period 10.0 [get_ports clk_out]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_out]

# the flow sets ::clock_tree_built to 1 and reads this file again once the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# scan_mode and scan_en are held low in functional operation, which closes the reset bypass and the clock gates' test enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# matcher link, clk_core
set core_outside [at_mean_arrival clk_core]
set matcher_inputs [get_ports {in_valid in_left[*] in_right[*] in_disp[*] in_disp_valid in_sof in_eol in_eof in_config}]
set_input_delay {*}$core_outside -max $matcher_budget $matcher_inputs
set_input_delay {*}$core_outside -min 0.0 $matcher_inputs
set_output_delay {*}$core_outside -max $matcher_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# frame writer link, clk_out
set out_outside [at_mean_arrival clk_out]
set writer_outputs [get_ports {out_valid out_disp[*] out_disp_valid out_cost[*] out_sof out_eol out_eof}]
set_input_delay {*}$out_outside -max 4.5 [get_ports out_ready]
set_input_delay {*}$out_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$out_outside -max 4.5 $writer_outputs
set_output_delay {*}$out_outside -min 0.0 $writer_outputs

# resets
# each reset is asserted asynchronously and reaches only its domain's reset synchronizer, so its path is bounded by one
# period of that domain's clock and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_out_n]
set_false_path -hold -from [get_ports rst_out_n]

# clk_core to clk_out
# the core reset copy enters a synchronizer, and FIFO words are read only after the write pointer that covers them has
# crossed, so these paths are bounded by one clk_out period and have no hold check
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]

# clk_out to clk_core
# the Gray read pointer and the output reset copy enter synchronizers, so these paths are bounded by one clk_core period
# and have no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_out] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]

# Gray pointers
# A synchronizer may sample a Gray pointer only one change at a time, so the bits of each pointer must not skew by
# more than the period of the faster clock. The latency after an output stall needs more: the read pointer must reach
# its synchronizer within 2.6 ns of the clk_out edge that moves it, so that the second clk_core edge takes it, and the
# count takes the write pointer at the first clk_out edge 1.5 ns or more after its FIFO write. Both are bounded by
# 1.5 ns, which keeps their spread under either period (these bounds are narrower than the clock-to-clock bounds
# above and take precedence for these cells).
set pointer_bound 1.5
set_max_delay -ignore_clock_latency $pointer_bound -from [get_cells {u_output.write_gray*}] -to [get_cells {u_output.u_write_pointer_sync.stage*}]
set_max_delay -ignore_clock_latency $pointer_bound -from [get_cells {u_output.read_gray*}] -to [get_cells {u_output.u_read_pointer_sync.stage*}]

# scan pins
# the chains carry tester data only in shift mode, where these pins have their budgets; in functional operation
# scan_in is held, so its paths are only bounded, by one core period, with no hold check
# scan_out is gated by scan_mode, held at 0 here, so it has no path in this mode
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
