source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

# the spliced layout, read from DEF as the router wrote it
define_corners slow fast
foreach lib $liberty_files { read_liberty -corner slow $lib }
foreach lib $fast_liberty_files { read_liberty -corner fast $lib }
foreach lef $lef_files { read_lef $lef }
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers

check_placement -verbose
check_antennas -report_file $reports_dir/9_final_antenna.rpt
drt::check_drc -output_file $reports_dir/9_final_drc.rpt

# a rerouted net over the antenna ratio needs an island diode, which only a new patch can connect
set stream [open $reports_dir/9_final_antenna.rpt]
set antenna_nets [regexp -all -line -inline {^Net: (\S+)} [read $stream]]
close $stream
if {[llength $antenna_nets]} {
  error "antenna faults on [expr {[llength $antenna_nets] / 2}] nets, first [lindex $antenna_nets 1]"
}

write_db $results_dir/9_final.odb
write_def $results_dir/9_final.def
write_verilog -remove_cells $fill_cells $results_dir/9_final.v

extract_wires $results_dir/9_final.spef
report_stage 9_final

# paths through the new nets
set new_nets [get_nets invalid_code_*]
report_checks -path_delay max -through $new_nets -group_path_count 5 -endpoint_path_count 1 -corner slow \
  -fields {slew capacitance fanout} -digits 3 > $reports_dir/metal_eco_setup.rpt
report_checks -path_delay min -through $new_nets -group_path_count 5 -endpoint_path_count 1 -corner fast -digits 3 \
  > $reports_dir/metal_eco_hold.rpt

# the register's paths: from the decode at the input stage, and across the die to the result word
report_checks -path_delay max -through [get_nets invalid_code_select] -corner slow -digits 3 \
  > $reports_dir/metal_eco_register.rpt
report_checks -path_delay max -through [get_nets invalid_code_code_far] -corner slow -fields {slew capacitance} \
  -digits 3 >> $reports_dir/metal_eco_register.rpt
