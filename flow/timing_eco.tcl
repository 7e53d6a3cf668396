source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_stage $results_dir/7_route.odb
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

extract_wires $results_dir/7_eco_start.spef
report_stage 7_eco_start

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set setup_missed [expr {[worst_slack -max -corner slow] < 0}]
set hold_missed [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0}]
if {$setup_missed || $hold_missed} {
  set before [cell_places $block]
  global_route -start_incremental
  if {$setup_missed} { repair_timing -setup -setup_margin 0 }
  if {$hold_missed} { repair_timing -hold -hold_margin $hold_margin }
  detailed_placement
  check_placement -verbose

  # the wires of every net at a new, moved or resized cell are routed again
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "timing eco: $changed cells added, moved or resized"

  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports_dir/7_eco_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
  check_antennas -report_file $reports_dir/7_eco_antenna.rpt
}

write_db $results_dir/7_eco.odb

extract_wires $results_dir/7_eco.spef
report_stage 7_eco
