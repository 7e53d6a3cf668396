source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $reports_dir

foreach lib $liberty_files { read_liberty $lib }
read_db $results_dir/5_place.odb
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# channels: a macro with its pins south above a macro with its pins north
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channels {}
foreach upper $macros {
  if {[$upper getOrient] ne "R0"} continue
  set top [$upper getBBox]
  set best ""
  foreach lower $macros {
    if {[$lower getOrient] ne "MX"} continue
    set bottom [$lower getBBox]
    if {[$bottom xMax] <= [$top xMin] || [$bottom xMin] >= [$top xMax]} continue
    if {[$bottom yMax] > [$top yMin]} continue
    if {$best eq "" || [$bottom yMax] > [[$best getBBox] yMax]} { set best $lower }
  }
  if {$best eq ""} continue
  set bottom [$best getBBox]
  set x0 [expr {max([$top xMin], [$bottom xMin])}]
  set x1 [expr {min([$top xMax], [$bottom xMax])}]
  set names [lmap inst [list $upper $best] {
    regsub {\.u_sram\.u_macro$} [string map {\\ ""} [$inst getName]] ""
  }]
  lappend channels [list {*}$names $x0 [$bottom yMax] $x1 [$top yMin] [$upper getName] [$best getName]]
}

# nets that leave each channel, by the mouth on the side of their far pin
# pins of the channel's own two macros count as inside, since they sit on its edges
array set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
  }
  foreach channel $channels {
    lassign $channel upper lower x0 y0 x1 y1 upper_inst lower_inst
    set inside 0
    set west 0
    set east 0
    foreach point $points {
      lassign $point x y owner
      if {$owner eq $upper_inst || $owner eq $lower_inst
          || ($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} {
        set inside 1
      } elseif {$x < ($x0 + $x1) / 2} {
        set west 1
      } else {
        set east 1
      }
    }
    if {!$inside} continue
    if {$west && $x0 > [$core xMin] + $dbu} { incr crossing($upper,west) }
    if {$east && $x1 < [$core xMax] - $dbu} { incr crossing($upper,east) }
  }
}

# Metal5 under supply straps at each mouth
proc strap_cover {block layer x y0 y1} {
  set covered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        if {[$wire xMin] > $x || [$wire xMax] < $x} continue
        set low [expr {max([$wire yMin], $y0)}]
        set high [expr {min([$wire yMax], $y1)}]
        if {$high > $low} { incr covered [expr {$high - $low}] }
      }
    }
  }
  return $covered
}

set pitch [expr {round($track_pitch_y * $dbu)}]
set budget [open $reports_dir/5_place_channels.rpt w]
puts $budget [format "%-46s %-5s %7s %6s %6s %6s %7s %6s" channel mouth width nets Metal3 Metal5 usable share]
foreach channel $channels {
  lassign $channel upper lower x0 y0 x1 y1
  set offset [expr {round($macro_halo / 2 * $dbu)}]
  foreach side {west east} x [list [expr {$x0 - $offset}] [expr {$x1 + $offset}]] {
    if {![info exists crossing($upper,$side)]} continue
    set metal3 [expr {($y1 - $y0) / $pitch}]
    set straps [expr {[strap_cover $block Metal5 $x $y0 $y1] / $pitch}]
    set metal5 [expr {$metal3 - $straps}]
    set usable [expr {int($metal3 * (1 - [dict get $route_adjustments Metal3]) \
      + $metal5 * (1 - [dict get $route_adjustments Metal5]))}]
    puts $budget [format "%-46s %-5s %7.1f %6d %6d %6d %7d %5.0f%%" "$upper / $lower" $side \
      [expr {double($y1 - $y0) / $dbu}] $crossing($upper,$side) $metal3 $metal5 $usable \
      [expr {100.0 * $crossing($upper,$side) / $usable}]]
  }
}
close $budget

tee -file $reports_dir/5_place_route.rpt \
  "global_route -verbose -congestion_report_file $reports_dir/5_place_congestion.rpt"
