# kit
set pdk_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# the platform's technology LEF, as sign-off reads it; the kit's names its top via rules otherwise
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set rc_script $platform_dir/setRC.tcl
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the rules are nominal; the slow and fast corners take their capacitance times 1.12 and 0.88
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# run
set design dru
set netlist $::env(DESIGN_NETLIST)
set sdc_file $::env(SDC_FILE)
# the functional constraints' bounds of the read side's wait after an output reset came after the released layouts,
# so the stages that built them read the constraints without; the output reset copy stage and the targets report set
# this to 1 before they read them
set ::reset_wait_bounds 0
set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# floorplan
set core_utilization 0.52
set core_aspect 1.5
# the outline of release 1.2, held so that the chip's floorplan does not change with the RTL
set core_size {2043.36 1364.58}
set channel_left 80.0
set channel_winner 80.0
set channel_right 150.0
set back_gap 20.0
set macro_halo 10.0
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 2.0
set ring_clearance 2.0
set mouth_depth 40.0
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# tracks on the cells' pin grid rather than the LEF pitches
set track_pitch_x 0.48
set track_pitch_y 0.42

# macro plan: label, block, master, row, orientation
set macro_plan {
  L0 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 0 R0
  L1 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 1 MX
  L2 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 2 R0
  L3 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 3 MX
  W0 u_winner_buffer RM_IHPSG13_1P_512x32_c2_bm_bist 0 R0
  W1 u_winner_buffer RM_IHPSG13_1P_512x32_c2_bm_bist 1 MX
  R0 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 0 R0
  R1 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 1 MX
  R2 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 2 R0
  R3 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 3 MX
  R4 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 4 R0
}

# macros against a core edge, for the floorplan check
set macro_edges {
  L0 west L1 west L2 west L3 west
  R0 east R1 east R2 east R3 east R4 east
  L0 north W0 north R0 north
  L3 south
}

# gaps from an upper to a lower macro, each held to a setting
set macro_gaps {
  L0 L1 channel_left
  L2 L3 channel_left
  W0 W1 channel_winner
  R0 R1 channel_right
  R1 R2 back_gap
  R2 R3 channel_right
  R3 R4 back_gap
}

# spaces in the floorplan document's tables: name, then two edges, each a macro label or the core and a side
set macro_spaces {
  {upper left channel} L1 top L0 bottom
  {lower left channel} L3 top L2 bottom
  {input corridor} L2 top L1 bottom
  {winner channel} W1 top W0 bottom
  {channel A} R1 top R0 bottom
  {back gap R1 / R2} R2 top R1 bottom
  {channel B} R3 top R2 bottom
  {back gap R3 / R4} R4 top R3 bottom
  {under R4} core bottom R4 bottom
  {central region} L0 east R0 west
  {west of the winner pair} L0 east W0 west
  {east of the winner pair} W0 east R0 west
}
# the revision's tables in the floorplan document, marked by this prefix; the base's have none
set floorplan_tables {}

# pins
set west_pins {in_*}
set east_pins {out_*}

# power grid
set rail_width 0.44
# Metal5 straps run midway between two rails, where the rails' via stacks to TopMetal1 leave room
set strap_width 1.0
set strap_spacing 2.78
set strap_pitch 75.6
set strap_offset 39.19
set stripe_width 4.0
set stripe_spacing 4.0
set stripe_pitch 75.6
set stripe_offset 18.9
set sram_strap_width 2.0
set sram_strap_spacing 5.5
set sram_strap_pitch 15.0
set sram_strap_offset 3.0

# spare cells
# islands on a grid of about spare_pitch in each standard-cell region, two rows tall, every gate input tied low
set spare_pitch 230.0
set spare_channel_height 200.0
set spare_rows 2
set spare_search 60.0
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_island {
  flop_core sg13g2_sdfrbpq_1 1
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  inv sg13g2_inv_1 1
  buf sg13g2_buf_8 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  aoi21 sg13g2_a21oi_1 1
  diode sg13g2_antennanp 2
}
set spare_island_extra {
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  and2 sg13g2_and2_1 2
  or2 sg13g2_or2_1 2
  inv sg13g2_inv_1 1
  buf sg13g2_buf_4 1
  mux2 sg13g2_mux2_1 1
  oai21 sg13g2_o21ai_1 1
  diode sg13g2_antennanp 1
}
set spare_island_output {
  flop_out sg13g2_sdfrbpq_1 1
}

# placement
set place_density 0.50
set scan_chains 8
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_out}
set scan_stripe 40.0
set sync_first_patterns {{\.stage\[0\]} {\.first($|\$)}}

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 150
set cts_max_slew 0.15
set sram_tree_buffers {sg13g2_buf_16}
set sram_clock_pin A_CLK
set sram_clock_net clk_core_sram
set hold_margin 0.1
# clock routing rules: double width and spacing above the leaves, double spacing on the leaves
set clock_rule_wide clock_2w2s
set clock_rule_leaf clock_2s
set clock_rule_layers Metal2:Metal5
# cells in series ahead of the register tree, which add to the SRAM branch's lead
set register_root_delay {}

# electrical repair
# sign-off's slow corner takes 1.12 times the nominal wire capacitance that the flow estimates and extracts, so
# repairs hold every net to 85% of its driver's capacitance limit
set cap_margin 15

# routing
# the platform's own reserve: with half of Metal3 held back, the nets of the channel B mouth overflowed the rest
set route_adjustments {Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05}
set route_setup_margin 0.05
set route_setup_allowance 0.05
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set top_routing_layer Metal5
# tracks past the clock rules' spacing that a functional ECO's new wires keep from every clock wire
set eco_clock_tracks 1
# The functional ECO leaves the logic that its change makes dead in place, outputs open: removing it rerouted the
# nets beside clock wires that fed it, and moved register clock arrivals by up to 22 ps.
set eco_remove_dead_logic 0
# setup slack that the repair of a functional ECO's routed change leaves at least, in this session's timing: sign-off
# timed the slowest path of the base's ECO at -0.108 ns where this session saw +0.022 ns
set eco_setup_margin 0.2

# output reset copy: slack to its bound in the functional constraints that the stage after scan shift leaves at least,
# and the cells that it may take out of the copy's own chain
set reset_copy_margin 0.5
set reset_copy_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# fill
# decap cells break the kit's rule M1.b, so the rows get plain fill cells only
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# speed grade
# a grade's own settings, read after the shared ones; the 118.8 MHz revisions have none
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# views of the cells and of the revision's SRAMs
# A revision may name other SRAMs, so the lists are made after its settings are read.
set lef_files [list $tech_lef $cell_lef]
# the cells' timing from the platform's copies of their libraries, as synthesis and sign-off read them; the kit's own
# give many input pins a capacitance range, whose top a late path takes (0.29 ns of setup on one path)
set liberty_files [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend lef_files $pdk_lib_dir/sg13g2_sram/lef/$master.lef
  lappend liberty_files $pdk_lib_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
# the kit has the SRAMs' fast view at -55 C only
set fast_liberty_files [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_liberty_files $pdk_lib_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
