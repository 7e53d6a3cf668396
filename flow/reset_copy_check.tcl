source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

# hold in scan shift after the output reset copy stage
# The reset bypass reaches the first stage of the core's copy of the output reset in scan shift, so the hold there,
# and everywhere else, is checked again in the revision's scan shift constraints.
set sdc_file $::env(SHIFT_SDC_FILE)
read_stage $results_dir/7_reset.odb
extract_wires $results_dir/7_reset_check.spef
set sinks [get_cells {u_output.u_output_reset_sync.stage*}]
set stage_names [lmap cell $sinks { get_full_name $cell }]
set first {}
foreach pin [get_pins -of_objects $sinks -filter "name == D"] {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[get_full_name [get_cells -of_objects $drivers]] ni $stage_names} {
    lappend first $pin
  }
}
if {[llength $sinks] != 2 || [llength $first] != 1} {
  error "7_reset: found [llength $sinks] stages of the output reset copy and [llength $first] first stages"
}
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $first -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "7_reset: no hold path in scan shift to [get_full_name $first] at the $corner corner"
  }
  set slack [get_property $path slack]
  set worst [worst_slack -min -corner $corner]
  puts "7_reset: scan shift hold at the $corner corner [format %.3f $slack] ns at [get_full_name $first],\
    [format %.3f $worst] ns worst"
  if {$slack < $hold_margin || $worst < 0} {
    error "7_reset: scan shift hold at the $corner corner is [format %.3f $slack] ns at [get_full_name $first] and\
      [format %.3f $worst] ns worst"
  }
}
