proc read_stage {database {tree_built 1}} {
  global liberty_files fast_liberty_files sdc_file rc_script dont_use_cells signal_layers
  define_corners slow fast
  foreach lib $liberty_files { read_liberty -corner slow $lib }
  foreach lib $fast_liberty_files { read_liberty -corner fast $lib }
  read_db $database
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  source $rc_script
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers
}

# extraction
# The platform's RC script gives vias a tenth of the technology LEF's resistance, which suits only the estimates, so
# the LEF's cut resistances are set again before extraction. The rules hold one nominal model, and each corner reads
# the wires with its capacitance scaled (capacitance_scale), as sign-off times its maximum and minimum RC.
proc restore_cut_resistances {} {
  global tech_lef
  set stream [open $tech_lef]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set restored 0
  foreach {- name body} [regexp -all -inline {\nLAYER (\S+?)\n(.*?)\nEND \1\n} $text] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
      [$tech findLayer $name] setResistance $ohms
      incr restored
    }
  }
  if {$restored == 0} {
    error "no cut resistance in $tech_lef"
  }
}

# a copy of an extracted SPEF whose capacitance unit carries the corner's scale
proc corner_spef {spef_file corner} {
  global capacitance_scale
  set target [file rootname $spef_file]_$corner.spef
  set source [open $spef_file]
  set stream [open $target w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) (\S+)} $line -> value unit]} {
      puts $stream "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"
      set scaled 1
      break
    }
    puts $stream $line
  }
  fcopy $source $stream
  close $source
  close $stream
  if {!$scaled} {
    error "no *C_UNIT in $spef_file"
  }
  return $target
}

# the timer reads the extracted wires from SPEF, each corner its own copy
proc extract_wires {spef_file} {
  global extraction_rules
  restore_cut_resistances
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef_file $corner]
  }
}

# clock arrival at a pin, midway between early and late, as the port budgets take it
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers of the matcher and frame writer links
proc port_registers {clock} {
  global west_pins east_pins sram_masters
  set ports [get_ports [concat $west_pins $east_pins]]
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] eq "" || [get_property $cell ref_name] in $sram_masters} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
      if {[string first "($clock ^)" $text] >= 0} { lappend pins [get_full_name $pin] }
    }
  }
  return [lsort -unique $pins]
}

# slack, clocks and SRAM branch of a stage, at both corners
proc report_stage {stage} {
  global reports_dir sram_masters sram_clock_pin
  set summary [open $reports_dir/${stage}_summary.rpt w]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -corner $corner]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts $summary [format "%-5s %-4s worst slack %s  tns %.3f" $corner $delay \
        [expr {$slack eq "none" ? $slack : [format %.3f $slack]}] [total_negative_slack -corner $corner -$delay]]
    }
  }

  foreach clock {clk_core clk_out} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} { lappend pins $pin }
    }
    foreach corner {slow fast} {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
      }
      puts $summary [format "%-8s %-5s %d registers, arrival %.3f to %.3f, skew %.3f" $clock $corner \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    set registers [port_registers $clock]
    foreach corner {slow fast} {
      set average [mean_clock_arrival $clock $corner]
      set worst 0.0
      foreach pin $registers {
        set arrival [clock_arrival [get_pins $pin] $corner]
        if {$arrival ne "" && abs($arrival - $average) > abs($worst)} { set worst [expr {$arrival - $average}] }
      }
      puts $summary [format "%-8s %-5s mean register arrival %.3f  port registers %d, farthest %+.3f from the mean" \
        $clock $corner $average [llength $registers] $worst]
    }
  }

  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set sram_pins [get_pins -of_objects $srams -filter "name == $sram_clock_pin"]
  foreach corner {slow fast} {
    set arrivals [lmap pin $sram_pins { clock_arrival $pin $corner }]
    set average [mean_clock_arrival clk_core $corner]
    puts $summary [format "sram     %-5s arrival %.3f to %.3f, mean %.3f, %.3f ahead of the registers" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
      [expr {$average - [mean $arrivals]}]]
  }

  set data_pins [get_pins -of_objects $srams -filter "direction == input"]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -to $data_pins -sort_by_slack -group_path_count 1 -corner $corner]
    if {[llength $paths]} {
      puts $summary [format "sram     %-5s worst hold slack at inputs %.3f" $corner [get_property [lindex $paths 0] slack]]
    }
  }
  close $summary

  set file $reports_dir/${stage}_summary.rpt
  tee -file $file -append -quiet report_design_area
  foreach corner {slow fast} {
    set stream [open $file a]
    puts $stream "\n$corner corner"
    close $stream
    tee -file $file -append -quiet "report_clock_latency -corner $corner -digits 3"
    tee -file $file -append -quiet "report_clock_skew -corner $corner -digits 3"
  }
  report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew capacitance fanout} -digits 3 \
    > $reports_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > $reports_dir/${stage}_hold.rpt
  report_checks -path_delay min -group_path_count 5 -corner slow -digits 3 >> $reports_dir/${stage}_hold.rpt
}

# nets that the global routes take across each channel mouth, against its tracks
proc report_mouths {segment_file report_file} {
  global macro_halo route_adjustments track_pitch_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

  set mouths {}
  foreach upper $macros {
    if {[$upper getOrient] ne "R0"} continue
    set top [$upper getBBox]
    set lower ""
    foreach candidate $macros {
      set box [$candidate getBBox]
      if {[$candidate getOrient] ne "MX" || [$box yMax] > [$top yMin]} continue
      if {[$box xMax] <= [$top xMin] || [$box xMin] >= [$top xMax]} continue
      if {$lower eq "" || [$box yMax] > [[$lower getBBox] yMax]} { set lower $candidate }
    }
    if {$lower eq ""} continue
    set bottom [$lower getBBox]
    set x0 [expr {max([$top xMin], [$bottom xMin])}]
    set x1 [expr {min([$top xMax], [$bottom xMax])}]
    set name [regsub {\.u_sram\.u_macro$} [string map {\\ ""} [$upper getName]] ""]
    set offset [expr {round($macro_halo / 2 * $dbu)}]
    if {$x0 > [$core xMin] + $dbu} {
      lappend mouths [list $name west [expr {$x0 - $offset}] [$bottom yMax] [$top yMin]]
    }
    if {$x1 < [$core xMax] - $dbu} {
      lappend mouths [list $name east [expr {$x1 + $offset}] [$bottom yMax] [$top yMin]]
    }
  }

  set stream [open $segment_file]
  set net ""
  while {[gets $stream line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1} {
      if {$words ni {( )}} { set net $words }
      continue
    }
    if {[llength $words] != 6} continue
    lassign $words xa ya layer xb yb other
    if {$layer ne $other || $ya != $yb || $xa == $xb} continue
    foreach mouth $mouths {
      lassign $mouth name side x y0 y1
      if {$ya > $y0 && $ya < $y1 && min($xa, $xb) < $x && max($xa, $xb) > $x} {
        dict set crossing "$name $side" $layer $net 1
      }
    }
  }
  close $stream

  # a clock net takes three tracks, its own and the two that its rule keeps empty
  set report [open $report_file w]
  puts $report [format "%-28s %-5s %7s %7s %7s %7s %7s %7s" channel mouth width Metal3 Metal5 clock usable share]
  foreach mouth $mouths {
    lassign $mouth name side x y0 y1
    set tracks [expr {($y1 - $y0) / round($track_pitch_y * $dbu)}]
    set usable [expr {int($tracks * (2 - [dict get $route_adjustments Metal3] - [dict get $route_adjustments Metal5]))}]
    set counts {}
    set clocks 0
    foreach layer {Metal3 Metal5} {
      set nets [expr {[dict exists $crossing "$name $side" $layer] ? [dict keys [dict get $crossing "$name $side" $layer]] : {}}]
      lappend counts [llength $nets]
      foreach net $nets {
        set found [$block findNet $net]
        if {$found ne "NULL" && [$found getNonDefaultRule] ne "NULL"} { incr clocks }
      }
    }
    set demand [expr {[tcl::mathop::+ {*}$counts] + 2 * $clocks}]
    puts $report [format "%-28s %-5s %7.1f %7d %7d %7d %7d %6.0f%%" $name $side [expr {double($y1 - $y0) / $dbu}] \
      {*}$counts $clocks $usable [expr {100.0 * $demand / $usable}]]
  }
  close $report
}

# tracks over capacity after the last global route in a log of the router
# The congestion report file can hold markers of an earlier route in the same session, so the final table of the
# route itself is read instead.
proc congestion {log_file} {
  set stream [open $log_file]
  set text [read $stream]
  close $stream
  set tables [regexp -all -inline {Final congestion report:.*?\n-+\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text]
  if {![llength $tables]} {
    error "no final congestion table in $log_file"
  }
  return [lindex $tables end]
}

# supply pins of cells and SRAMs; a session that reads a DEF has none of these rules and needs them for new cells
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
  global_connect
}

# repair of a routed database: the wires of every net at a new, moved or resized cell are routed again
proc repair_routed {block setup_missed hold_missed electrical stage {setup_margin 0}} {
  global hold_margin cap_margin
  if {!$setup_missed && !$hold_missed && !$electrical} {
    return 0
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  if {$electrical} { repair_design -cap_margin $cap_margin }
  if {$setup_missed} { repair_timing -setup -setup_margin $setup_margin }
  if {$hold_missed} { repair_timing -hold -hold_margin $hold_margin }
  detailed_placement
  check_placement -verbose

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
  puts "$stage: $changed cells added, moved or resized"
  finish_routed_change $block $stage
  return $changed
}

# the end of a change on a routed database, after global_route -start_incremental and the edits, with the wires of
# every changed net taken off: clock rules, global and detailed routing, antennas
proc finish_routed_change {block stage} {
  global antenna_diode antenna_margin reports_dir top_routing_layer
  assign_clock_rules $block $reports_dir/${stage}_clock_rules.rpt
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports_dir/${stage}_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
  require_clean_route $reports_dir/${stage}_drc.rpt $stage
  check_antennas -report_file $reports_dir/${stage}_antenna.rpt
}

# worst paths into a functional ECO's changed registers, as slack at both corners
proc changed_paths {file} {
  global changed_pins
  set slacks {}
  file delete -force $file
  foreach {delay corner} {max slow min slow min fast} {
    set path [find_timing_paths -to $changed_pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    lappend slacks [format %.3f [get_property [lindex $path 0] slack]]
    report_checks -to $changed_pins -path_delay $delay -corner $corner -digits 3 >> $file
  }
  return $slacks
}

# clock routing rules
# A leaf is a clock net whose loads are all clock pins of registers or clock gates. Every other net of the clock
# network takes the wide rule, the SRAM branch down to the SRAM clock pins included. Antenna diodes are no loads.
proc assign_clock_rules {block report_file} {
  global clock_rule_wide clock_rule_leaf
  set tree_cell {^sg13g2_(buf|inv|dlygate|dlyb)}
  set gate_cell {^sg13g2_s?lgcp}
  set wide [$block findNonDefaultRule $clock_rule_wide]
  set leaf [$block findNonDefaultRule $clock_rule_leaf]
  if {$wide eq "NULL" || $leaf eq "NULL"} {
    error "clock rules $clock_rule_wide and $clock_rule_leaf are not in the design"
  }

  set queue [lmap port {clk_core clk_out} { [$block findBTerm $port] getNet }]
  set seen {}
  set counts {leaf 0 wide 0}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set is_leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $tree_cell $name]} {
        set is_leaf 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[regexp $gate_cell $name] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {$pin ne "CLK" || [$master isBlock]} {
        set is_leaf 0
      }
    }
    if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && [$net getName] ni {clk_core clk_out})} {
      set is_leaf 0
    }
    $net setSigType CLOCK
    $net setNonDefaultRule [expr {$is_leaf ? $leaf : $wide}]
    dict incr counts [expr {$is_leaf ? "leaf" : "wide"}]
  }

  set stray {}
  foreach net [$block getNets] {
    if {[dict exists $seen [$net getName]]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend stray [$net getName]
      $net setNonDefaultRule NULL
    }
  }
  set stream [open $report_file w]
  puts $stream "clock nets [dict size $seen]: [dict get $counts wide] with $clock_rule_wide, [dict get $counts leaf] with $clock_rule_leaf"
  puts $stream "rules taken off other nets: [llength $stray] [lrange $stray 0 9]"
  close $stream
  puts "clock rules: [dict get $counts wide] nets $clock_rule_wide, [dict get $counts leaf] nets $clock_rule_leaf"
}

# routing ends clean or not at all
# The router writes every violation that it leaves into its report, the clock rules' spacing included, which
# sign-off's DRC does not hold, so that a stage stops on any.
proc require_clean_route {drc_file stage} {
  if {![file exists $drc_file]} {
    error "$stage: no router violation report $drc_file"
  }
  set stream [open $drc_file]
  set text [read $stream]
  close $stream
  if {[string trim $text] ne ""} {
    set count [regexp -all -line {^\s*violation type} $text]
    error "$stage: the router left violations ($count counted), see $drc_file"
  }
}
