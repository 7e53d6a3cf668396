source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] final_session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_routed_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# timing repair on the routed change
# The held route takes longer ways than the global route that the change was repaired on. Setup is repaired to
# eco_setup_margin, since sign-off timed a path of the change 0.13 ns slower than this session does.
extract_wires $results_dir/9_routed.spef
set setup_missed [expr {[worst_slack -max -corner slow] < $eco_setup_margin}]
set hold_missed [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0}]
puts [format "eco: setup slack %.3f ns on the held route" [worst_slack -max -corner slow]]
# The repair adds cells and resizes cells in their places; no cell of the base moves, as the frozen check holds them.
# Where a resized cell of the base had to move, the stage stops, and the Makefile runs it again with ECO_HOLD_BASE
# set, which keeps every cell of the base (the renamed clock loads among them) as it is and leaves the repair to new
# cells and to the change's own (eco_N).
set base_places {}
foreach inst [$block getInsts] {
  if {![regexp {^eco_[0-9]+$} [$inst getName]]} {
    dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
set hold_base [expr {[info exists ::env(ECO_HOLD_BASE)] && $::env(ECO_HOLD_BASE) ne ""}]
if {$hold_base} {
  set_dont_touch [get_cells [dict keys $base_places]]
}
set repaired [repair_routed $block $setup_missed $hold_missed 0 eco_repair $eco_setup_margin]
if {$hold_base} {
  unset_dont_touch [get_cells [dict keys $base_places]]
}
set moved [lmap name [dict keys $base_places] {
  set inst [$block findInst $name]
  expr {[list [$inst getLocation] [$inst getOrient]] eq [dict get $base_places $name] ? [continue] : $name}
}]
if {[llength $moved]} {
  set stream [open $reports_dir/eco_repair_moved.txt w]
  puts $stream [join $moved "\n"]
  close $stream
  error "eco_repair: the repair moved [llength $moved] cells of the base: [lrange $moved 0 4]"
}

# fill and final checks
filler_placement $fill_cells
global_connect
write_final
file delete -force $reports_dir/9_final_electrical.rpt
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $reports_dir/9_final_electrical.rpt
}

# slack of the changed registers after the change
set stream [open $reports_dir/eco_changed_pins.txt]
set changed_pins [get_pins [split [string trim [read $stream]] "\n"]]
close $stream
set stream [open $reports_dir/eco_cells.rpt]
set lines [lsearch -all -inline -not -regexp [split [string trimright [read $stream]] "\n"] {^(changed registers, slack after|cells added, moved or resized after the route)}]
close $stream
lappend lines [format "cells added, moved or resized after the route %d" $repaired]
lappend lines [format "changed registers, slack after   setup %s  hold slow %s  hold fast %s" \
  {*}[changed_paths $reports_dir/9_final_changed.rpt]]
set stream [open $reports_dir/eco_cells.rpt w]
puts $stream [join $lines "\n"]
close $stream
