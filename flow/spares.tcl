source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $reports_dir

foreach lib $liberty_files { read_liberty $lib }
read_db $results_dir/4_pdn.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set pitch [expr {$spare_pitch * $dbu}]

# standard-cell regions
# The macros stand in columns of equal left edge. A gap between two macros of a column is a channel when it is no
# taller than spare_channel_height, else a corridor. The west column's corridor takes the input stage, and the east
# column's gap under its last macro takes the output stage. Between the west and east columns lies the central
# region, which the middle column's macros cut.
set macro_boxes {}
array set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set padded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend macro_boxes $padded
  lappend columns([$box xMin]) $padded
}
set column_keys [lsort -integer [array names columns]]
if {[llength $column_keys] < 2} {
  error "spares: [llength $column_keys] macro columns, the regions need a west and an east one"
}
set west_key [lindex $column_keys 0]
set east_key [lindex $column_keys end]

# The gap of the west column that holds the matcher pins is the corridor, however low it is.
set west_pin_ys {}
foreach bterm [$block getBTerms] {
  foreach pattern $west_pins {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend west_pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

proc holds_west_pins {y0 y1} {
  foreach y $::west_pin_ys {
    if {$y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set island_height [expr {$spare_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set regions {}
foreach key $column_keys {
  set boxes [lsort -integer -index 1 $columns($key)]
  set x0 [expr {max([$core xMin], [lindex $boxes 0 0])}]
  set x1 [expr {min([$core xMax], [lindex $boxes 0 2])}]
  set below [$core yMin]
  foreach box [concat $boxes [list [list $x0 [$core yMax] $x1 [$core yMax]]]] {
    set top [lindex $box 1]
    set height [expr {$top - $below}]
    if {$height >= $island_height} {
      set between [expr {$below != [$core yMin] && $top != [$core yMax]}]
      set corridor [expr {$key == $west_key && [holds_west_pins $below $top]}]
      if {$between && $height <= $spare_channel_height * $dbu && !$corridor} {
        lappend regions [list channel $x0 $below $x1 $top]
      } elseif {$key == $west_key} {
        lappend regions [list corridor $x0 $below $x1 $top]
      } elseif {$key == $east_key} {
        lappend regions [list output $x0 $below $x1 $top]
      }
    }
    set below [expr {max($below, [lindex $box 3])}]
  }
}
lappend regions [list central [lindex $columns($west_key) 0 2] [$core yMin] [lindex $columns($east_key) 0 0] [$core yMax]]

# island grid points
# Each region takes a grid of its own at about the island pitch, centred in it. A central point that falls on a macro
# or inside a middle column's channel is dropped, since that channel has points of its own, and so is any other
# point on a macro.
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set points {}
foreach region $regions {
  lassign $region kind x0 y0 x1 y1
  set across [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set up [expr {max(1, round(($y1 - $y0) / $pitch))}]
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $up} {incr j} {
      set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $across}]
      set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $up}]
      set covered 0
      foreach box $macro_boxes {
        if {[inside $x $y $box]} { set covered 1 }
      }
      if {$kind eq "central"} {
        foreach other $regions {
          if {[lindex $other 0] eq "channel" && [inside $x $y [lrange $other 1 4]]} { set covered 1 }
        }
      }
      if {$covered} continue
      lappend points [list $kind $x $y]
    }
  }
}

# a derivative's own islands, for spaces that no region's grid reaches
if {[info exists spare_points]} {
  foreach {kind x y} $spare_points {
    lappend points [list $kind [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}

# island content
# Every island holds each kind of spare. The corridor and output islands hold more of the gates that a change at the
# input decode or at the FIFO's write side takes, and the output islands a flop of the output clock too.
proc island_cells {kind} {
  global spare_island spare_island_extra spare_island_output
  set cells $spare_island
  if {$kind in {corridor output}} { set cells [concat $cells $spare_island_extra] }
  if {$kind eq "output"} { set cells [concat $cells $spare_island_output] }
  return $cells
}

# domain nets of the spare flops: the clock port, and the reset that most flops on that clock take
proc domain_reset {clock_net} {
  array set count {}
  foreach iterm [$clock_net getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    incr count([[$reset getNet] getName])
  }
  set best ""
  foreach name [array names count] {
    if {$best eq "" || $count($name) > $count($best)} { set best $name }
  }
  if {$best eq ""} {
    error "spares: no flop with a reset on [$clock_net getName]"
  }
  return [[ord::get_db_block] findNet $best]
}

set scan_enable [$block findNet scan_en]
foreach clock {clk_core clk_out} {
  set clock_net($clock) [[$block findBTerm $clock] getNet]
  set reset_net($clock) [domain_reset $clock_net($clock)]
  puts "spares: $clock flops reset by [$reset_net($clock) getName]"
}

# free rows
# An island takes two abutting rows. A site is free when its row reaches it, no placement blockage covers it and no
# island stands on it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [$row getOrigin]]
}
set row_ys [lsort -integer [array names rows_at]]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc row_span {y x0 x1} {
  global rows_at
  if {![info exists rows_at($y)]} { return "" }
  foreach span $rows_at($y) {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { return $span }
  }
  return ""
}

proc island_fits {x0 y0 width} {
  global row_height spare_rows blocked
  set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $spare_rows * $row_height}]]
  for {set r 0} {$r < $spare_rows} {incr r} {
    if {[row_span [expr {$y0 + $r * $row_height}] $x0 [expr {$x0 + $width}]] eq ""} { return 0 }
  }
  foreach other $blocked {
    if {[overlaps $box $other]} { return 0 }
  }
  return 1
}

# cells of an island, split over its rows by width, widest first
proc island_rows {masters} {
  global spare_rows
  set widths {}
  foreach item $masters { lappend widths [list [[lindex $item 1] getWidth] $item] }
  set filled [lrepeat $spare_rows 0]
  set rows [lrepeat $spare_rows {}]
  foreach item [lsort -integer -decreasing -index 0 $widths] {
    set least 0
    for {set r 1} {$r < $spare_rows} {incr r} {
      if {[lindex $filled $r] < [lindex $filled $least]} { set least $r }
    }
    lset filled $least [expr {[lindex $filled $least] + [lindex $item 0]}]
    lset rows $least [concat [lindex $rows $least] [list [lindex $item 1]]]
  }
  return [list [tcl::mathfunc::max {*}$filled] $rows]
}

# placement search: nearest free spot to the grid point, by rows outward and then by sites outward
proc nearest_spot {x y width} {
  global row_ys row_height site_width spare_search spare_rows dbu
  set reach [expr {round($spare_search * $dbu)}]
  set best ""
  set best_distance ""
  foreach y0 $row_ys {
    set dy [expr {abs($y0 + $spare_rows * $row_height / 2.0 - $y)}]
    if {$dy > $reach} continue
    set start [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step 10} {
      foreach x0 [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        set distance [expr {hypot($x0 + $width / 2.0 - $x, $dy)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[island_fits $x0 $y0 $width]} {
          set best [list $x0 $y0]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# islands
set tie_master [$db findMaster $spare_tie_cell]
set report [open $reports_dir/4_spares.rpt w]
puts $report [format "%-6s %-9s %10s %10s %10s %6s" island region x_um y_um moved_um cells]
set island 0
set total 0
array set kind_count {}
foreach point $points {
  lassign $point kind x y
  set masters {}
  foreach {label master_name count} [island_cells $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set n 0} {$n < $count} {incr n} { lappend masters [list $label $master] }
  }

  # every gate input is tied low, at most spare_tie_fanout inputs on one tie cell
  set inputs 0
  foreach item $masters {
    set master [lindex $item 1]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" &&
        [$mterm getName] ni {CLK RESET_B SCE SCD} && ![string match sg13g2_antenna* [$master getName]]} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set n 0} {$n < $ties} {incr n} { lappend masters [list tie $tie_master] }

  lassign [island_rows $masters] width rows
  set spot [nearest_spot $x $y $width]
  if {$spot eq ""} {
    error [format "spares: no room for a %s island of %.1f um near %.1f %.1f um" $kind [expr {$width / double($dbu)}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  lassign $spot x0 y0
  lappend blocked [list [expr {$x0 - $site_width * 10}] $y0 [expr {$x0 + $width + $site_width * 10}] \
    [expr {$y0 + $spare_rows * $row_height}]]

  # cells, rows left to right
  set tie_nets {}
  set tie_loads 0
  set index 0
  set cells {}
  for {set r 0} {$r < $spare_rows} {incr r} {
    set row_y [expr {$y0 + $r * $row_height}]
    set orient [lindex [row_span $row_y $x0 [expr {$x0 + $width}]] 2]
    set cursor $x0
    foreach item [lindex $rows $r] {
      lassign $item label master
      set name [format "spare_%02d_%s_%d" $island $label $index]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [$master getWidth]}]
      lappend cells $inst
      incr index
    }
  }

  # ties first, then the flops' domain pins, then every other input onto the ties
  foreach inst $cells {
    if {[$inst getMaster] eq $tie_master} {
      set net [odb::dbNet_create $block "[$inst getName]_low"]
      odb::dbITerm_connect [$inst findITerm L_LO] $net
      lappend tie_nets $net
    }
  }
  set tie_index 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {$master eq $tie_master || [string match sg13g2_antenna* [$master getName]]} continue
    set clock ""
    if {[$master findMTerm CLK] ne "NULL"} {
      set clock [expr {[string match "*_flop_out_*" [$inst getName]] ? "clk_out" : "clk_core"}]
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set iterm [$inst findITerm [$mterm getName]]
      switch -- [$mterm getName] {
        CLK { odb::dbITerm_connect $iterm $clock_net($clock) }
        RESET_B { odb::dbITerm_connect $iterm $reset_net($clock) }
        SCE { odb::dbITerm_connect $iterm $scan_enable }
        SCD {}
        default {
          odb::dbITerm_connect $iterm [lindex $tie_nets [expr {$tie_index / $spare_tie_fanout}]]
          incr tie_index
        }
      }
    }
    # gates and ties keep their masters through repair, flops stay free for the clock tree
    if {$clock eq ""} { $inst setDoNotTouch 1 }
  }
  foreach inst $cells {
    if {[$inst getMaster] eq $tie_master || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }

  foreach inst $cells { incr kind_count([[$inst getMaster] getName]) }
  puts $report [format "%-6d %-9s %10.2f %10.2f %10.2f %6d" $island $kind [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {hypot($x0 + $width / 2.0 - $x, $y0 + $spare_rows * $row_height / 2.0 - $y) / $dbu}] \
    [llength $cells]]
  incr total [llength $cells]
  incr island
}
puts $report ""
foreach name [lsort [array names kind_count]] {
  puts $report [format "%-22s %5d" $name $kind_count($name)]
}
puts $report [format "%d islands, %d spare cells" $island $total]
close $report
puts "spares: $island islands, $total cells"

global_connect
write_db $results_dir/4_spares.odb
