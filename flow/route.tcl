source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_stage $results_dir/6_cts.odb
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
file delete -force $reports_dir/7_route_congestion.rpt
tee -file $reports_dir/7_route_global.rpt \
  "global_route -verbose -congestion_report_file $reports_dir/7_route_congestion.rpt"
write_global_route_segments $results_dir/7_route_segments.txt
report_mouths $results_dir/7_route_segments.txt $reports_dir/7_route_mouths.rpt

estimate_parasitics -global_routing
report_stage 7_route_global

# repair on global routes, then route again
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete -force $reports_dir/7_route_congestion.rpt
tee -file $reports_dir/7_route_global.rpt -append \
  "global_route -verbose -congestion_report_file $reports_dir/7_route_congestion.rpt"

# detailed routing starts only from a global route without overflow and with setup nearly met
set overflow [congestion $reports_dir/7_route_global.rpt]
if {$overflow > 0} {
  error "global route overflows by $overflow tracks, see $reports_dir/7_route_global.rpt"
}
estimate_parasitics -global_routing
report_stage 7_route_repaired
set setup_slack [worst_slack -max -corner slow]
if {$setup_slack < -$route_setup_allowance} {
  error [format "setup slack %.3f ns after global route is beyond the %.3f ns that routing may start with" \
    $setup_slack $route_setup_allowance]
}

# antennas and detailed route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/7_route_antenna_global.rpt
detailed_route -output_drc $reports_dir/7_route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
require_clean_route $reports_dir/7_route_drc.rpt 7_route
check_antennas -report_file $reports_dir/7_route_antenna.rpt

write_db $results_dir/7_route.odb
