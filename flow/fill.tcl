source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_db $results_dir/7_reset.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results_dir/8_fill.odb
