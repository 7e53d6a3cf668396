source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
# with the functional constraints' bounds of the read side's wait after an output reset
set ::reset_wait_bounds 1
file mkdir $reports_dir

set part $::env(TARGETS_PART)
if {$part ni {floorplan final slow fast}} {
  error "TARGETS_PART is $part, not floorplan, final, slow or fast"
}
set figures [open $reports_dir/targets_$part.txt w]

proc figure {args} {
  puts $::figures [join $args \t]
}

proc checked {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$what is '$value', not a figure"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# outline and utilization
if {$part in {floorplan final}} {
  set stage [dict get {floorplan 2_floorplan final 9_final} $part]
  read_db $results_dir/$stage.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [expr {[$box dx] / double($dbu)}]
    set height [expr {[$box dy] / double($dbu)}]
    figure outline $name width_um $width
    figure outline $name height_um $height
    figure outline $name area_um2 [expr {$width * $height}]
    figure outline $name aspect [expr {$width / $height}]
  }

  # fill cells are left out, as they only cover what the rows leave free
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && [$master getName] ni $fill_cells} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cells == 0 || $macros != [llength $macro_plan] / 5} {
    error "$stage.odb has $cells cells and $macros macros"
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  figure utilization $part cells $cells
  figure utilization $part cell_area_um2 $cell_area
  figure utilization $part macros $macros
  figure utilization $part macro_area_um2 $macro_area
  figure utilization $part utilization [expr {($cell_area + $macro_area) / $core_area}]
  close $figures
  exit
}

# one corner in the session
set corner $part
define_corners $corner
foreach library [expr {$corner eq "slow" ? $liberty_files : $fast_liberty_files}] {
  read_liberty $library
}
read_db $results_dir/9_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file

set spef_file $results_dir/targets_$corner.spef
restore_cut_resistances
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
set corner_file [corner_spef $spef_file $corner]
read_spef $corner_file
file delete $spef_file $corner_file

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != [llength $macro_plan] / 5} {
  error "found [llength $srams] SRAMs"
}

# clock arrival midway between early and late, as the port budgets take it
proc arrival {pin} {
  set name [get_full_name $pin]
  set early [checked [get_property $pin arrival_min_rise] "early arrival at $name"]
  set late [checked [get_property $pin arrival_max_rise] "late arrival at $name"]
  return [expr {($early + $late) / 2.0}]
}

# insertion delay and skew at the register clock pins
foreach clock {clk_core clk_out} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
    lappend arrivals [arrival $pin]
  }
  if {[llength $arrivals] == 0} {
    error "no register clock pins of $clock"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set register_mean($clock) [mean $arrivals]
  figure insertion $clock $corner registers [llength $arrivals]
  figure insertion $clock $corner min_ns $earliest
  figure insertion $clock $corner mean_ns $register_mean($clock)
  figure insertion $clock $corner max_ns $latest
  figure insertion $clock $corner skew_ns [expr {$latest - $earliest}]
}

# spare cells
# The worst distance runs from a register of each clock to the nearest spare of each kind, centre to centre. A
# clock's spare flops are those of its own domain, and the spares are not counted as registers.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set spare_centres {}
  set spare_islands {}
  set spare_area 0.0
  set spare_cells 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> island kind]} continue
    set box [$inst getBBox]
    lappend spare_centres($kind) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend spare_islands $island
    set spare_area [expr {$spare_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    incr spare_cells
  }
  if {$spare_cells == 0} {
    error "no spare cells in 9_final.odb"
  }
  figure spares all $corner islands [llength [lsort -unique $spare_islands]]
  figure spares all $corner cells $spare_cells
  figure spares all $corner area_um2 $spare_area
  foreach kind {tie diode} {
    figure spares $kind $corner cells [expr {[info exists spare_centres($kind)] ? [llength $spare_centres($kind)] / 2 : 0}]
  }
  foreach {clock flop} {clk_core flop_core clk_out flop_out} {
    set register_centres {}
    foreach cell [get_cells -of_objects [all_registers -clock $clock -edge_triggered -clock_pins]] {
      set inst [$block findInst [get_full_name $cell]]
      if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
      set box [$inst getBBox]
      lappend register_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    foreach kind [lsort [array names spare_centres]] {
      if {$kind eq "tie" || ([string match flop_* $kind] && $kind ne $flop)} continue
      set worst 0.0
      foreach {x y} $register_centres {
        set nearest Inf
        foreach {sx sy} $spare_centres($kind) {
          set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
        }
        set worst [expr {max($worst, $nearest)}]
      }
      figure spares [regsub {^flop_.*} $kind flop] $clock worst_um $worst
    }
  }
}

# early branch to the SRAM clock pins
set sram_arrivals [lmap pin [get_pins -of_objects $srams -filter "name == $sram_clock_pin"] { arrival $pin }]
if {[llength $sram_arrivals] != [llength $srams]} {
  error "[llength $sram_arrivals] SRAM clock pins for [llength $srams] SRAMs"
}
figure branch clk_core $corner srams [llength $sram_arrivals]
figure branch clk_core $corner min_ns [tcl::mathfunc::min {*}$sram_arrivals]
figure branch clk_core $corner mean_ns [mean $sram_arrivals]
figure branch clk_core $corner max_ns [tcl::mathfunc::max {*}$sram_arrivals]
figure branch clk_core $corner offset_ns [expr {$register_mean(clk_core) - [mean $sram_arrivals]}]
figure branch clk_core $corner least_offset_ns \
  [expr {$register_mean(clk_core) - [tcl::mathfunc::max {*}$sram_arrivals]}]

# hold at the SRAM inputs
# The byte masks are tied high and have no timing path, so a family whose every pin hangs on a tie cell is reported
# as tied rather than timed.
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set all_family_pins {}
foreach family {A_ADDR A_DIN A_MEN A_WEN A_REN A_BM} {
  set pins [lmap pin $sram_inputs {
    expr {[regsub {\[\d+\]$} [get_property $pin name] ""] eq $family ? $pin : [continue]}
  }]
  if {[llength $pins] == 0} {
    error "no SRAM input pins $family"
  }
  set paths [find_timing_paths -path_delay min -to $pins -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    lappend all_family_pins {*}$pins
    figure sram_hold $family $corner slack_ns [checked [get_property [lindex $paths 0] slack] "hold slack at $family"]
    continue
  }
  foreach pin $pins {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || ![string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      error "[get_full_name $pin] has no hold path and no tie cell"
    }
  }
  figure sram_hold $family $corner slack_ns tied
}
set paths [find_timing_paths -path_delay min -to $all_family_pins -sort_by_slack -group_path_count 1]
figure sram_hold all $corner slack_ns [checked [get_property [lindex $paths 0] slack] "hold slack at the SRAM inputs"]
figure sram_hold all $corner endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]

# SRAM reads and inputs by row group
# A read runs from the SRAM's clock pin through A_DOUT to its capture register, and an input path ends at an SRAM pin.
foreach {group pattern} {left u_left_buffer.* winner u_winner_buffer.* right u_right_buffer.*} {
  set cells [lmap cell $srams { expr {[string match $pattern [get_full_name $cell]] ? $cell : [continue]} }]
  if {[llength $cells] == 0} {
    error "no SRAMs of the $group rows"
  }
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  foreach {name delay selection} [list read_setup max [list -from $cells] input_setup max [list -to $inputs] \
      input_hold min [list -to $inputs]] {
    set paths [find_timing_paths -path_delay $delay {*}$selection -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $name paths of the $group SRAMs"
    }
    set path [lindex $paths 0]
    figure sram_path $group $corner ${name}_ns [checked [get_property $path slack] "$name slack of the $group SRAMs"]
    figure sram_path $group $corner ${name}_endpoint [get_full_name [get_property $path endpoint]]
  }
}

# setup and hold by capturing clock
foreach clock {clk_core clk_out} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check paths captured by $clock"
    }
    set path [lindex $paths 0]
    figure slack $clock $corner ${check}_ns [checked [get_property $path slack] "$check slack of $clock"]
    figure slack $clock $corner ${check}_endpoint [get_full_name [get_property $path endpoint]]
  }
}
# clock-domain crossings against their bounds in the functional constraints
# Each group's worst arrival is its bound less its worst slack; the spread is that of the latest arrival at each
# endpoint, which for a Gray pointer is the skew between its bits. Each path's bound is the delay limit that the timer
# applied to it, read from its own report of the path, so a group timed against another bound than the one that its
# constraints intend shows that bound here. The output reset copy and the write pointer share the read side's wait
# after an output reset, which the report derives from the two periods.
proc report_values {text key} {
  return [lmap {whole value} [regexp -all -inline "\"$key\": (\"\[^\"\]*\"|\[-+0-9.eE\]+)" $text] {
    string trim $value \"
  }]
}

proc bounded_paths {group selection} {
  set paths [find_timing_paths -path_delay max {*}$selection -endpoint_path_count 1 -group_path_count 100000 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed paths in the crossing group $group"
  }
  # the timer's report of the same paths gives each one's kind of check and its capture's setup margin
  set path_file $::reports_dir/targets_${::corner}_$group.json
  report_checks -path_delay max {*}$selection -endpoint_path_count 1 -group_path_count 100000 -format json > $path_file
  set stream [open $path_file]
  set text [read $stream]
  close $stream
  file delete $path_file
  set types [report_values $text type]
  set margins [report_values $text margin]
  set pessimisms [report_values $text crpr]
  set endpoints [report_values $text endpoint]
  foreach values [list $margins $pessimisms $endpoints] {
    if {[llength $types] != [llength $paths] || [lsort -unique $types] ne "path_delay" ||
        [llength $values] != [llength $types]} {
      error "the paths of the crossing group $group are not all bounded by a delay limit, or their report is unread"
    }
  }
  foreach endpoint $endpoints margin $margins pessimism $pessimisms {
    set credit($endpoint) [expr {[checked $margin "margin at $endpoint"] - [checked $pessimism "credit at $endpoint"]}]
  }
  # the required time is the bound less the capture's setup margin, with the reconvergence credit added back
  return [lmap path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![info exists credit($endpoint)]} {
      error "the timer's report of the crossing group $group has no path to $endpoint"
    }
    set bound [expr {[checked [get_property $path required] "required time at $endpoint"] + $credit($endpoint) * 1e9}]
    list [expr {round($bound * 1e3) / 1e3}] [checked [get_property $path slack] "slack at $endpoint"] $endpoint
  }]
}

foreach clock {clk_core clk_out} {
  figure period $clock $corner period_ns [checked [get_property [get_clocks $clock] period] "$clock period"]
}
foreach {group from to} {
  write_pointer u_output.write_gray* u_output.u_write_pointer_sync.stage*
  read_pointer u_output.read_gray* u_output.u_read_pointer_sync.stage*
  fifo_words u_output.storage* *
  output_reset_copy u_reset_out.second* u_output.u_output_reset_sync.stage*
} {
  set from_cells [get_cells $from]
  if {[llength $from_cells] == 0} {
    error "no cells $from for the crossing group $group"
  }
  set from_pins [get_pins -of_objects $from_cells -filter "direction == output"]
  if {$to eq "*"} {
    set paths [bounded_paths $group [list -from $from_pins -to [get_clocks clk_out]]]
  } else {
    set to_cells [get_cells $to]
    if {[llength $to_cells] == 0} {
      error "no cells $to for the crossing group $group"
    }
    set paths [bounded_paths $group [list -from $from_pins -to $to_cells]]
  }
  set bounds [lsort -unique -real [lmap path $paths { lindex $path 0 }]]
  if {[llength $bounds] != 1} {
    error "the paths of the crossing group $group have the bounds $bounds, not one"
  }
  set arrivals [lmap path $paths { expr {[lindex $path 0] - [lindex $path 1]} }]
  set worst [lindex [lsort -real -index 1 $paths] 0]
  figure crossing $group $corner bound_ns [lindex $bounds 0]
  figure crossing $group $corner endpoints [llength $paths]
  figure crossing $group $corner worst_arrival_ns [tcl::mathfunc::max {*}$arrivals]
  figure crossing $group $corner spread_ns [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  figure crossing $group $corner worst_endpoint [lindex $worst 2]
}
close $figures
