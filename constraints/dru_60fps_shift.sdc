# 60 fps speed grade, scan shift: the tester's clocks as in the 118.8 MHz grade; the crossings keep the bounds of
# functional mode, which follow the functional core period, set here once
set core_functional_period 6.313

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_out -period 40.0 [get_ports clk_out]

set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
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
# scan_mode passes the reset ports around their synchronizers; scan_en is not held, so these constraints time scan
# shift (scan_en at 1, every clock gate open) and capture (scan_en at 0) on the tester's clocks alike
set_case_analysis 1 [get_ports scan_mode]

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

# tester pins on clk_core: matcher link, core reset, chains 0 to 6
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {in_valid in_left[*] in_right[*] in_disp[*] in_disp_valid in_sof in_eol in_eof in_config rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# tester pins on clk_out: frame writer link, output reset, chain 7
set out_outside [at_mean_arrival clk_out]
set out_inputs [get_ports {out_ready rst_out_n scan_in[7]}]
set out_outputs [get_ports {out_valid out_disp[*] out_disp_valid out_cost[*] out_sof out_eol out_eof scan_out[7]}]
set_input_delay {*}$out_outside -max 16.0 $out_inputs
set_input_delay {*}$out_outside -min 0.0 $out_inputs
set_output_delay {*}$out_outside -max 16.0 $out_outputs
set_output_delay {*}$out_outside -min 0.0 $out_outputs

# scan_en, a tester pin of both clocks
# it reaches the scan enable of every scan flop and the test enable of every clock gate in both domains, so it has the
# tester pins' budget against each clock; the tester's two clocks are taken as unrelated (see the crossings below), so
# its paths from one clock's budget to the other clock's registers are bounded by one tester period, the budget
# included, with no hold check
set_input_delay {*}$core_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$out_outside -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$out_outside -min 0.0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_out]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_out] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_out] -through [get_ports scan_en] -to [get_clocks clk_core]

# clk_core to clk_out
# the tester's two clocks are taken as unrelated, so the functional crossings between registers keep the bound of
# functional mode, one clk_out period with no hold check; tester pins are timed against their own clock
set_max_delay -ignore_clock_latency 10.0 -from [all_registers -clock clk_core] -to [all_registers -clock clk_out]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock clk_out]

# clk_out to clk_core
# the same for the read pointer and the output reset copy, one clk_core period with no hold check
set_max_delay -ignore_clock_latency $core_functional_period -from [all_registers -clock clk_out] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock clk_out] -to [all_registers -clock clk_core]

# Gray pointers
# as in functional mode, where the latency after an output stall bounds both pointers by 1.5 ns, under either
# functional period, so that a synchronizer sees one change at a time
set pointer_bound 1.5
set_max_delay -ignore_clock_latency $pointer_bound -from [get_cells {u_output.write_gray*}] -to [get_cells {u_output.u_write_pointer_sync.stage*}]
set_max_delay -ignore_clock_latency $pointer_bound -from [get_cells {u_output.read_gray*}] -to [get_cells {u_output.u_read_pointer_sync.stage*}]
