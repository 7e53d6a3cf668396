source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_stage $results_dir/7_route.odb
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

extract_wires $results_dir/7_eco_start.spef
report_stage 7_eco_start

set setup_missed [expr {[worst_slack -max -corner slow] < 0}]
set hold_missed [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0}]
repair_routed $block $setup_missed $hold_missed 1 7_eco

write_db $results_dir/7_eco.odb

extract_wires $results_dir/7_eco.spef
report_stage 7_eco
