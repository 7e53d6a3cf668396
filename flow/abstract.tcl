source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results_dir/9_final.odb
file mkdir $results_dir/views

# each layer in use is blocked over the whole block, and only the pins stay open
write_abstract_lef -bloat_occupied_layers $results_dir/views/$design.lef
