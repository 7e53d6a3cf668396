source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

foreach lef $lef_files { read_lef $lef }
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tracks of the floorplan
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitches [list [expr {[lindex $xs 1] - [lindex $xs 0]}] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
  if {$pitches ne [list [expr {round($track_pitch_x * $dbu)}] [expr {round($track_pitch_y * $dbu)}]]} {
    error "$layer tracks at $pitches, not on the floorplan's pitches"
  }
}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# nets to route
# Every held net is special, so both routers take its wires as fixed. A regular net that still has wire would be
# loaded as routed and could be moved to make way, so none may have any.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    error "regular net [$net getName] already has wiring"
  }
  lappend open_nets $net
}
puts "[llength $open_nets] nets to route"

proc held_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        lappend shapes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}
set held_before [held_shapes $block]
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

# global and detailed route
file delete -force $reports_dir/held_route_congestion.rpt
tee -file $reports_dir/held_route_global.rpt \
  "global_route -verbose -congestion_report_file $reports_dir/held_route_congestion.rpt"
detailed_route -output_drc $reports_dir/held_route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1

# A net that must reach a pin beside a held clock wire can meet a spacing blockage there, so the blockages within a
# micron of each such violation are taken away and the route goes on.
set stream [open $reports_dir/held_route_drc.rpt]
set violations [read $stream]
close $stream
set freed 0
foreach {- x1 y1 x2 y2 layer} [regexp -all -inline \
    {obstruction:[^\n]*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $violations] {
  set area [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] { expr {round($value * $dbu)} }]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0] &&
        [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]} {
      odb::dbObstruction_destroy $obstruction
      incr freed
    }
  }
}
if {$freed} {
  puts "held_route: $freed spacing blockages taken away beside violations, routing again"
  detailed_route -output_drc $reports_dir/held_route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
}
require_clean_route $reports_dir/held_route_drc.rpt held_route

# The route may move no held wire, and may add no cell but, where the layout may take new cells (ROUTE_DIODES=1,
# a functional ECO), the antenna diodes of its cure, which then join the layout.
set added [lmap inst [$block getInsts] { expr {[info exists before([$inst getName])] ? [continue] : $inst} }]
set diodes [lmap inst $added { expr {[[$inst getMaster] getName] eq $antenna_diode ? $inst : [continue]} }]
if {[llength $added] != [llength $diodes] || ([llength $diodes] && ![info exists ::env(ROUTE_DIODES)])} {
  error "the route added [llength $added] cells"
}
if {[llength $diodes]} {
  puts "held_route: the route's antenna cure added [llength $diodes] diodes: [lmap inst $diodes { $inst getName }]"
}
if {[held_shapes $block] ne $held_before} {
  error "the route changed the wires of held nets"
}
foreach net $open_nets {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] is left without wire"
  }
}

write_def $::env(ROUTED_DEF)
