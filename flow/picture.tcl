source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files { read_lef $lef }
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/5_place.def"}]
set image_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/images/placed.png"}]
read_def $def_file

# The viewer leaves out cells under about a pixel, so a larger die needs a wider picture to show its cells.
set image_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]

file mkdir [file dirname $image_file]
# cells and macros without the supply wiring
save_image -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement true} \
  $image_file
