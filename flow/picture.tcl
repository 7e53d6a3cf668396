source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files { read_lef $lef }
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/5_place.def"}]
set image_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/images/placed.png"}]
read_def $def_file

file mkdir [file dirname $image_file]
# cells and macros without the supply wiring
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement true} \
  $image_file
