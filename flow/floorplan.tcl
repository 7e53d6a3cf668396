source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $results_dir $reports_dir

foreach lef $lef_files { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# core size from the synthesized area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]

# a released outline, where the settings name one, overrides the size from the area
if {[llength $core_size]} {
  lassign $core_size core_width core_height
}

# the margin holds the supply ring, on the site and row grid
set ring_margin [expr {$ring_offset + 2 * $ring_width + $ring_spacing + $ring_clearance}]
set core_x0 [snap_up $ring_margin $site_width]
set core_y0 [snap_up $ring_margin $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "macro area %.0f um2, cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $macro_area $cell_area $core_width $core_height $die_x1 $die_y1]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# macros by master and row index
proc find_macro {block master_name group index} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ "" / .} [$inst getName]]
    if {[regexp "${group}\\.g_row\\\[$index\\\]\\." $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name in $group row $index, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach {label group master index orient} $macro_plan {
  set macro($label) [find_macro $block $master $group $index]
  set width($label) [expr {double([[$macro($label) getMaster] getWidth]) / $dbu}]
  set height($label) [expr {double([[$macro($label) getMaster] getHeight]) / $dbu}]
  set orientation($label) $orient
}

# a derivative's own macro plan, each lower left corner given from the core's lower left corner
if {[info exists macro_places]} {
  foreach {label place_x place_y} $macro_places {
    set x($label) [snap [expr {$core_x0 + $place_x}] $track_pitch_x]
    set y($label) [snap [expr {$core_y0 + $place_y}] $track_pitch_y]
  }
  set right_x $x(R0)
} else {

  # left rows: two facing pairs on the west edge, the input corridor between them
  set x(L0) $core_x0
  set y(L0) [snap [expr {$core_y1 - $height(L0)}] $track_pitch_y]
  set x(L1) $core_x0
  set y(L1) [snap [expr {$y(L0) - $channel_left - $height(L1)}] $track_pitch_y]
  set x(L3) $core_x0
  set y(L3) $core_y0
  set x(L2) $core_x0
  set y(L2) [snap_up [expr {$y(L3) + $height(L3) + $channel_left}] $track_pitch_y]

  # right rows: a column on the east edge, channels A and B open to the west
  set right_x [snap [expr {$core_x1 - $width(R0)}] $track_pitch_x]
  foreach label {R0 R1 R2 R3 R4} { set x($label) $right_x }
  set y(R0) [snap [expr {$core_y1 - $height(R0)}] $track_pitch_y]
  set y(R1) [snap [expr {$y(R0) - $channel_right - $height(R1)}] $track_pitch_y]
  set y(R2) [snap [expr {$y(R1) - $back_gap - $height(R2)}] $track_pitch_y]
  set y(R3) [snap [expr {$y(R2) - $channel_right - $height(R3)}] $track_pitch_y]
  set y(R4) [snap [expr {$y(R3) - $back_gap - $height(R4)}] $track_pitch_y]

  # winner rows: a facing pair at the north of the central region
  set central_x0 [expr {$core_x0 + $width(L0)}]
  set central_x1 $right_x
  set x(W0) [snap [expr {($central_x0 + $central_x1 - $width(W0)) / 2.0}] $track_pitch_x]
  set x(W1) $x(W0)
  set y(W0) [snap [expr {$core_y1 - $height(W0)}] $track_pitch_y]
  set y(W1) [snap [expr {$y(W0) - $channel_winner - $height(W1)}] $track_pitch_y]

  # the corridors beside the winner pair carry the left and channel A mouths
  set west_gap [expr {$x(W0) - $central_x0}]
  set east_gap [expr {$central_x1 - $x(W0) - $width(W0)}]
  if {$west_gap < $channel_right || $east_gap < $channel_right} {
    error [format "central region too narrow: %.1f and %.1f um beside the winner pair" $west_gap $east_gap]
  }
  if {$y(L1) <= $y(L2) + $height(L2) + 2 * $macro_halo} {
    error "left pairs leave no input corridor"
  }
  if {$y(R4) < $core_y0 + 2 * $macro_halo} {
    error "right column is taller than the core"
  }
}

# place_macro moves each macro by less than a track to bring its pins onto the tracks
foreach {label group master index orient} $macro_plan {
  set location [list $x($label) $y($label)]
  place_macro -macro_name [$macro($label) getName] -location $location -orientation $orientation($label)
  set box [$macro($label) getBBox]
  if {[$box xMax] > round($core_x1 * $dbu)} {
    set location [list [expr {$x($label) - $track_pitch_x}] $y($label)]
    $macro($label) setPlacementStatus PLACED
    place_macro -macro_name [$macro($label) getName] -location $location -orientation $orientation($label)
    set box [$macro($label) getBBox]
  }
  $macro($label) setPlacementStatus FIRM
  set placed_x [expr {double([$box xMin]) / $dbu}]
  set placed_y [expr {double([$box yMin]) / $dbu}]
  if {[$box xMin] < round($core_x0 * $dbu) || [$box xMax] > round($core_x1 * $dbu)
      || [$box yMin] < round($core_y0 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    error "$label leaves the core at $placed_x $placed_y"
  }
  if {abs($placed_x - $x($label)) > 2 * $track_pitch_x || abs($placed_y - $y($label)) > $track_pitch_y} {
    error "$label placed at $placed_x $placed_y, planned $x($label) $y($label)"
  }
  set x($label) $placed_x
  set y($label) $placed_y
  puts [format "%s %-45s %s %9.3f %9.3f" $label [$macro($label) getName] $orientation($label) \
    $x($label) $y($label)]
}
set right_x $x(R0)

# rows leave a halo around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-outs over the channel mouths
proc keep_out {block dbu x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# a derivative's keep-outs follow its plan: a mouth at each end of a channel where both of its macros end, away
# from the core edge
if {[info exists macro_places]} {
  foreach {upper - - - upper_orient} $macro_plan {
    if {$upper_orient ne "R0"} continue
    set lower ""
    foreach {label - - - orient} $macro_plan {
      if {$orient ne "MX" || $y($label) + $height($label) > $y($upper)} continue
      if {$x($label) >= $x($upper) + $width($upper) || $x($label) + $width($label) <= $x($upper)} continue
      if {$lower eq "" || $y($label) > $y($lower)} { set lower $label }
    }
    if {$lower eq ""} continue
    set bottom [expr {$y($lower) + $height($lower)}]
    set west [expr {max($x($upper), $x($lower))}]
    set east [expr {min($x($upper) + $width($upper), $x($lower) + $width($lower))}]
    if {abs($x($upper) - $x($lower)) <= 2 * $track_pitch_x + 1e-6 && $west > $core_x0 + 1} {
      keep_out $block $dbu [expr {$west - $macro_halo - $mouth_depth}] $bottom $west $y($upper)
    }
    if {abs($x($upper) + $width($upper) - $x($lower) - $width($lower)) <= 2 * $track_pitch_x + 1e-6 && $east < $core_x1 - 1} {
      keep_out $block $dbu $east $bottom [expr {$east + $macro_halo + $mouth_depth}] $y($upper)
    }
  }
} else {
  set left_mouth_x [expr {$x(L0) + $width(L0)}]
  keep_out $block $dbu $left_mouth_x [expr {$y(L1) + $height(L1)}] \
    [expr {$left_mouth_x + $macro_halo + $mouth_depth}] $y(L0)
  keep_out $block $dbu $left_mouth_x [expr {$y(L3) + $height(L3)}] \
    [expr {$left_mouth_x + $macro_halo + $mouth_depth}] $y(L2)
  keep_out $block $dbu [expr {$x(W1) - $macro_halo - $mouth_depth}] [expr {$y(W1) + $height(W1)}] \
    $x(W1) $y(W0)
  keep_out $block $dbu [expr {$x(W1) + $width(W1)}] [expr {$y(W1) + $height(W1)}] \
    [expr {$x(W1) + $width(W1) + $macro_halo + $mouth_depth}] $y(W0)
  keep_out $block $dbu [expr {$right_x - $macro_halo - $mouth_depth}] [expr {$y(R1) + $height(R1)}] \
    $right_x $y(R0)
  keep_out $block $dbu [expr {$right_x - $macro_halo - $mouth_depth}] [expr {$y(R3) + $height(R3)}] \
    $right_x $y(R2)
}

# pins: matcher link west in the input corridor, frame writer link east under R4,
# clocks, resets and scan south between L3 and the east edge
set corridor_y0 [expr {$y(L2) + $height(L2) + $macro_halo}]
set corridor_y1 [expr {$y(L1) - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$corridor_y0-$corridor_y1

set output_y0 [expr {$core_y0 + $macro_halo}]
set output_y1 [expr {$y(R4) - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$output_y0-$output_y1

set south_x0 [expr {$core_x0 + $width(L3) + $macro_halo}]
set south_x1 [expr {$core_x1 - $macro_halo}]
set slot [expr {($south_x1 - $south_x0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slot_x0 [expr {$south_x0 + $chain * $slot}]
  set slot_x1 [expr {$slot_x0 + $slot}]
  set_io_pin_constraint -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] \
    -region bottom:$slot_x0-$slot_x1
}
set middle [expr {($core_x0 + $width(L0) + $right_x) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n scan_mode scan_en}] \
  -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]
set out_middle [expr {$right_x + $width(R4) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk_out rst_out_n}] \
  -region bottom:[expr {$out_middle - 60}]-[expr {$out_middle + 60}]

# a derivative moves each reference pin along its edge by a piecewise linear map of positions, then holds pins two
# tracks apart, so the pins keep their order; the west and east pins keep their depth from the die edge
proc map_along {breaks value} {
  set count [expr {[llength $breaks] / 2}]
  for {set index 0} {$index < $count - 1} {incr index} {
    lassign [lrange $breaks [expr {2 * $index}] [expr {2 * $index + 3}]] from_a to_a from_b to_b
    if {$value <= $from_b || $index == $count - 2} {
      return [expr {$to_a + ($value - $from_a) * ($to_b - $to_a) / ($from_b - $from_a)}]
    }
  }
}

proc map_pins {pins} {
  global pin_maps west_pins east_pins track_pitch_x track_pitch_y die_x1
  foreach pin $pins {
    lassign $pin name layer location size
    set edge south
    foreach pattern $west_pins { if {[string match $pattern $name]} { set edge west } }
    foreach pattern $east_pins { if {[string match $pattern $name]} { set edge east } }
    set along [expr {$edge eq "south" ? [lindex $location 0] : [lindex $location 1]}]
    dict lappend edges $edge [list [map_along [dict get $pin_maps $edge] $along] $pin]
  }
  set mapped {}
  dict for {edge entries} $edges {
    set pitch [expr {$edge eq "south" ? $track_pitch_x : $track_pitch_y}]
    set previous ""
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry along pin
      lassign $pin name layer location size
      set along [expr {round($along / $pitch)}]
      if {$previous ne "" && $along < $previous + 2} {
        set along [expr {$previous + 2}]
      }
      set previous $along
      set along [expr {$along * $pitch}]
      switch $edge {
        south { set location [list $along [lindex $location 1]] }
        west { set location [list [lindex $location 0] $along] }
        east { set location [list [expr {$die_x1 - [lindex $size 0] / 2}] $along] }
      }
      lappend mapped [list $name $layer $location $size]
    }
  }
  return $mapped
}

# every pin from the reference floorplan, so that the chip sees the released pins
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
  set stream [open $::env(PIN_REFERENCE)]
  regexp {\nPINS \d+ ;(.*)\nEND PINS} [read $stream] -> pins_section
  close $stream
  set pins {}
  foreach {- name layer left bottom right top pin_x pin_y} [regexp -all -inline \
    {\n    - (\S+) \+ NET [^\n]*\n      \+ PORT\n        \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n        \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
    $pins_section] {
    lappend pins [list $name $layer [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      [list [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]]
  }
  if {[info exists pin_maps]} {
    set pins [map_pins $pins]
  }
  foreach pin $pins {
    lassign $pin name layer location size
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  if {[llength $pins] != [llength [$block getBTerms]]} {
    error "[llength $pins] pins in $::env(PIN_REFERENCE), [llength [$block getBTerms]] ports in the design"
  }
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
