source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_stage $results_dir/8_fill.odb

check_placement -verbose
check_antennas -report_file $reports_dir/9_final_antenna.rpt
drt::check_drc -output_file $reports_dir/9_final_drc.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_db $results_dir/9_final.odb
write_def $results_dir/9_final.def
write_verilog -remove_cells $fill_cells $results_dir/9_final.v

extract_wires $results_dir/9_final.spef
report_stage 9_final
