source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] final_session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_routed_def $::env(ROUTED_DEF)
write_final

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
