source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
# with the functional constraints' bounds of the read side's wait after an output reset
set ::reset_wait_bounds 1
file mkdir $reports_dir

# output reset copy against its bound
# In scan shift the reset bypass takes the output reset pin to the first stage of the core's copy of the output reset,
# across the tester's two clocks, so the scan shift stage may have put hold delay on the branch that the functional
# copy shares from the bypass mux on. The functional constraints bound the copy for the read side's wait after an
# output reset; where it misses that bound by the margin, the delay cells nearest the synchronizer that drive it alone
# are taken out, and a session with the scan shift constraints checks the hold that they served.
read_stage $results_dir/7_shift.odb
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set sources [get_cells {u_reset_out.second*}]
set sinks [get_cells {u_output.u_output_reset_sync.stage*}]
if {[llength $sources] != 1 || [llength $sinks] != 2} {
  error "7_reset: found [llength $sources] output reset registers and [llength $sinks] stages of its copy"
}
extract_wires $results_dir/7_reset_start.spef
set path [lindex [find_timing_paths -path_delay max -corner slow -from $sources -to $sinks -group_path_count 1] 0]
if {$path eq ""} {
  error "7_reset: the output reset copy has no timed path"
}
set slack [get_property $path slack]
set endpoint [get_property $path endpoint]
puts "7_reset: output reset copy slack [format %.3f $slack] ns at [get_full_name $endpoint]"

if {$slack >= $reset_copy_margin} {
  # nothing to take out: the stage passes the scan shift stage's database on unchanged
  file copy -force $results_dir/7_shift.odb $results_dir/7_reset.odb
  exit
}

# the chain of buffers and delay cells that ends at the copy's first stage, each driving only the next
set chain {}
set load [$block findITerm [get_full_name $endpoint]]
while {1} {
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ni $reset_copy_delay_cells} break
  set input [$inst findITerm A]
  lappend chain [list $inst $input $driver]
  set load $input
}

# each cell's share of the late arrival at the slow corner, taken from the timer before any change
set removed {}
set gained 0.0
foreach link $chain {
  if {$slack + $gained >= $reset_copy_margin} break
  lassign $link inst input output
  set in_pin [get_pins [$inst getName]/A]
  set out_pin [get_pins [$inst getName]/X]
  set delay [expr {max([get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise],
    [get_property $out_pin arrival_max_fall] - [get_property $in_pin arrival_max_fall])}]
  lappend removed $link
  set gained [expr {$gained + $delay}]
}
if {$slack + $gained < $reset_copy_margin} {
  error "7_reset: the [llength $chain] cells of the copy's own chain give [format %.3f $gained] ns, short of the\
    [format %.3f [expr {$reset_copy_margin - $slack}]] ns needed"
}

global_route -start_incremental
foreach link $removed {
  lassign $link inst input output
  set in_net [$input getNet]
  set out_net [$output getNet]
  set loads [lmap iterm [$out_net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
  puts "7_reset: [$inst getName] ([[$inst getMaster] getName]) taken out"
  foreach iterm $loads {
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect $iterm $in_net
  }
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
finish_routed_change $block 7_reset

write_db $results_dir/7_reset.odb

extract_wires $results_dir/7_reset.spef
set path [lindex [find_timing_paths -path_delay max -corner slow -from $sources -to $sinks -group_path_count 1] 0]
set slack [get_property $path slack]
puts "7_reset: output reset copy slack [format %.3f $slack] ns after [llength $removed] cells taken out"
if {$slack < 0} {
  error "7_reset: the output reset copy still misses its bound by [format %.3f [expr {-$slack}]] ns"
}
