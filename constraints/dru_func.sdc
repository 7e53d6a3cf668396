# clocks
create_clock -name clk_core -period 8.417 [get_ports clk_core]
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
set_input_delay {*}$core_outside -max 5.47 $matcher_inputs
set_input_delay {*}$core_outside -min 0.0 $matcher_inputs
set_output_delay {*}$core_outside -max 5.47 [get_ports in_ready]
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
set_max_delay -ignore_clock_latency 8.417 -from [get_ports rst_core_n]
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
# and have no hold check; the output reset copy has a narrower bound below
set_max_delay -ignore_clock_latency 8.417 -from [get_clocks clk_out] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]

# Gray pointers
# a synchronizer may sample a Gray pointer only one change at a time, so the bits of each pointer must not skew by more
# than the period of the faster clock; both pointers are bounded by the clk_core period of 8.417 ns, the smaller of the
# two, which keeps the spread of their bits' arrivals under either period (these bounds are narrower than the
# clock-to-clock bounds above and take precedence for these cells; the write pointer's is narrowed again below)
set_max_delay -ignore_clock_latency 8.417 -from [get_cells {u_output.write_gray*}] -to [get_cells {u_output.u_write_pointer_sync.stage*}]
set_max_delay -ignore_clock_latency 8.417 -from [get_cells {u_output.read_gray*}] -to [get_cells {u_output.u_read_pointer_sync.stage*}]

# the layout stages that built the released layouts, up to scan shift, read these constraints with ::reset_wait_bounds
# at 0, and so without the two bounds below, which came later; the output reset copy stage, which repairs the copy
# where it misses, and every other reader of these constraints take them
if {![info exists ::reset_wait_bounds]} {
  set ::reset_wait_bounds 1
}

# output reset and the read side's wait
# After an output reset the read side first compares the write pointer that its synchronizer samples at the fifth
# clk_out edge after the edge that ends a short reset, at least 40.0 ns after the reset began. The core clears that
# pointer at the fourth clk_core edge after the reset copy reaches its synchronizer (33.668 ns, counting one edge lost
# to a metastable first sample), so the reset copy and the cleared write pointer must cross within the 6.332 ns left,
# each with its launch's clock-to-output and its capture's setup. They are bounded by 4.0 and 1.5 ns, 5.5 ns
# together, which leaves 0.832 ns for the skew inside each domain. The reset copy leaves u_reset_out.second by its
# reset pin, whose delay to the output is shorter than the clock-to-output that the bound counts.
if {$::reset_wait_bounds} {
  # the output reset copy, from the output domain's reset synchronizer to the first stage of its copy in the core
  set_max_delay -ignore_clock_latency 4.0 -from [get_cells {u_reset_out.second*}] -to [get_cells {u_output.u_output_reset_sync.stage*}]
  # the write pointer, in place of its Gray pointer bound above
  set_max_delay -ignore_clock_latency 1.5 -from [get_cells {u_output.write_gray*}] -to [get_cells {u_output.u_write_pointer_sync.stage*}]
}

# scan pins
# the chains carry tester data only in shift mode, where these pins have their budgets; in functional operation
# scan_in is held, so its paths are only bounded, by one core period, with no hold check
# scan_out is gated by scan_mode, held at 0 here, so it has no path in this mode
set_max_delay -ignore_clock_latency 8.417 -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
