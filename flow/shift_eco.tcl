source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

# scan shift constraints
# the earlier stages repair functional timing only, so hold in scan shift is checked and repaired here
set sdc_file [file join [file dirname [info script]] .. constraints dru_shift.sdc]
read_stage $results_dir/7_eco.odb
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
# the repair times scan shift with scan_en held at 1, as the released layouts were repaired; the constraints leave
# scan_en free, so that capture is timed too, and its own paths are checked after the repair
set_case_analysis 1 [get_ports scan_en]

extract_wires $results_dir/7_shift_start.spef
set hold_before [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
puts "7_shift: worst hold in scan shift before repair [format %.3f $hold_before] ns"
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports_dir/7_shift_start_hold.rpt

repair_routed $block 0 [expr {$hold_before < 0}] 0 7_shift

write_db $results_dir/7_shift.odb

extract_wires $results_dir/7_shift.spef
set hold_after [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set setup_after [worst_slack -max -corner slow]
puts "7_shift: worst hold in scan shift [format %.3f $hold_after] ns, worst setup [format %.3f $setup_after] ns"
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports_dir/7_shift_hold.rpt

# scan_en against its budget on both tester clocks, with its paths and those of capture timed
# Where scan_en misses, the stage repairs hold once more in this full view, to the same margin, and writes the
# database again; a revision whose scan_en meets keeps the released view's repair.
proc scan_en_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -from [get_ports scan_en] -group_path_count 1 \
        -sort_by_slack]
      if {[llength $paths] == 0} {
        error "7_shift: no $check path from scan_en at the $corner corner"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts "7_shift: scan_en $check slack at the $corner corner [format %.3f $slack] ns"
      dict set slacks $check $corner $slack
    }
  }
  return $slacks
}

unset_case_analysis [get_ports scan_en]
set slacks [scan_en_slacks]
set setup_missed [expr {min([dict get $slacks setup slow], [dict get $slacks setup fast]) < 0}]
set hold_missed [expr {min([dict get $slacks hold slow], [dict get $slacks hold fast]) < 0}]
if {$setup_missed} {
  error "7_shift: scan_en misses its setup"
}
if {$hold_missed} {
  repair_routed $block 0 1 0 7_shift_scan_en
  write_db $results_dir/7_shift.odb
  extract_wires $results_dir/7_shift.spef
  set hold_after [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  puts "7_shift: worst hold in scan shift with scan_en free [format %.3f $hold_after] ns after its repair"
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports_dir/7_shift_hold.rpt
  set slacks [scan_en_slacks]
  foreach check {setup hold} {
    foreach corner {slow fast} {
      if {[dict get $slacks $check $corner] < 0} {
        error "7_shift: scan_en misses its $check at the $corner corner after its repair"
      }
    }
  }
}
