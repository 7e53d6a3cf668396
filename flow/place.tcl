source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $reports_dir

foreach lib $liberty_files { read_liberty $lib }
read_db $results_dir/4_spares.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM registers in their channels
# Global placement took whole rows of capture registers into the next channel or the central region, and their wires
# then overflowed the core's east edge. Each SRAM's own registers and clock gates are held in the channel that its pins
# face while the cells are spread, and set free again for legalization and repair.
array set channel_width [list u_left_buffer $channel_left u_winner_buffer $channel_winner u_right_buffer $channel_right]
set channel_regions {}
set channel_keys {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  if {![regexp {^(u_\w+)\.g_row\[(\d+)\]\.} [string map {\\ ""} [$macro getName]] -> group row]} continue
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set depth [expr {round(($channel_width($group) - 2 * $macro_halo) * $dbu)}]

  # a macro that the pins face across less than the channel width ends the channel there
  foreach other [$block getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    set gap [expr {[$macro getOrient] eq "MX" ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
    if {$gap > 0 && $gap - 2 * $halo < $depth} {
      set depth [expr {$gap - 2 * $halo}]
    }
  }
  if {[$macro getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  }

  # facing macros share one region, which spans both where they differ in width
  set key ""
  foreach {known known_x0 known_x1} $channel_keys {
    if {[lindex $known 1] == round(double($y0) / $dbu) && $known_x0 < [$box xMax] && [$box xMin] < $known_x1} {
      set key $known
      if {$known_x0 != [$box xMin] || $known_x1 != [$box xMax]} {
        odb::dbBox_create $channel_region($key) [$box xMin] $y0 [$box xMax] $y1
      }
    }
  }
  if {$key eq ""} {
    set key "[$box xMin] [expr {round(double($y0) / $dbu)}]"
    lappend channel_keys $key [$box xMin] [$box xMax]
    set region [odb::dbRegion_create $block "${group}_row${row}_channel"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set channel_region($key) $region
    set channel_group($key) [odb::dbGroup_create $region "${group}_row${row}_channel"]
    lappend channel_regions $region
  }
  set prefix "$group.g_row\[$row\]."
  foreach inst [$block getInsts] {
    if {$inst ne $macro && [string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      $channel_group($key) addInst $inst
    }
  }
}

global_placement -timing_driven -density $place_density

foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region $channel_regions { odb::dbRegion_destroy $region }

# scan chains by location
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set found [[$driver getInst] findITerm $pin]
      if {$found ne "NULL"} { set next $found; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

proc sync_first {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::sync_first_patterns {
    if {[regexp $pattern $name]} { return 1 }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# boustrophedon over horizontal stripes, bottom up
proc stripe_order {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $stripe)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a chain never ends on a synchronizer's first stage
proc safe_tail {chain} {
  if {![sync_first [lindex $chain end]]} { return $chain }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![sync_first $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "chain holds only synchronizer first stages"
}

array set domain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {[lsearch -exact [lsort -unique $scan_clocks] $root] < 0} {
    error "scan flop [$inst getName] has clock root '$root'"
  }
  lappend domain_flops($root) $inst
}

set stripe_dbu [expr {round($scan_stripe * $dbu)}]
array set chains {}
foreach clock [lsort -unique $scan_clocks] {
  set count [llength [lsearch -all -exact $scan_clocks $clock]]
  set flops [lsort -integer -index 0 [lmap inst $domain_flops($clock) {
    list [lindex [centre $inst] 0] $inst
  }]]
  set total [llength $flops]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    # up the west half of the slab and down the east half, so both ends lie near the south pins
    set middle [expr {($start + $end) / 2}]
    set west [lmap item [lrange $flops $start [expr {$middle - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $flops $middle [expr {$end - 1}]] { lindex $item 1 }]
    set chain [concat [stripe_order $west $stripe_dbu] [lreverse [stripe_order $east $stripe_dbu]]]
    lappend chains($clock) [safe_tail $chain]
    set start $end
  }
}

set chain_index 0
set next_of_clock {}
set scan_out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach clock $scan_clocks {
  set position [expr {[dict exists $next_of_clock $clock] ? [dict get $next_of_clock $clock] : 0}]
  dict set next_of_clock $clock [expr {$position + 1}]
  set chain [lindex $chains($clock) $position]

  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    odb::dbITerm_connect [$inst findITerm SCD] $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      odb::dbITerm_connect $q $net
    }
  }

  # the chain's last flop reaches scan_out through an AND with scan_mode
  # The last flop may hold data without a reset, so the gate keeps scan_out at 0 in functional operation, as the
  # RTL's tie does, and no unknown or toggling value leaves the block there.
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain_index"]
  set pin_box [$scan_out getBBox]
  set core [$block getCoreArea]
  $gate setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$scan_out_gate_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$scan_out_gate_master getHeight])}]
  $gate setPlacementStatus PLACED
  odb::dbITerm_connect [$gate findITerm A] $net
  odb::dbITerm_connect [$gate findITerm B] $scan_mode_net
  set gate_net [odb::dbNet_create $block "scan_out_gated\[$chain_index\]"]
  odb::dbITerm_connect [$gate findITerm X] $gate_net

  # the RTL ties scan_out low, through a port buffer or a tie cell
  set port_net [$scan_out getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$driver_inst ne "" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    odb::dbITerm_connect [$driver_inst findITerm A] $gate_net
  } else {
    $scan_out disconnect
    $scan_out connect $gate_net
  }
  puts [format "chain %d on %s: %d flops, ends at %s" $chain_index $clock [llength $chain] \
    [[lindex $chain end] getName]]
  incr chain_index
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} { odb::dbNet_destroy $net }
    }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

# ports, slew and load
# the functional constraints hold the test pins at 0, which would leave scan_en and its 3,000 loads unbuffered
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
buffer_ports
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
set_case_analysis 0 $test_ports
global_connect

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] [[$iterm getMTerm] getName] has no supply"
    }
  }
}

detailed_placement
check_placement -verbose

write_db $results_dir/5_place.odb
write_def $results_dir/5_place.def

# placed timing with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $reports_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports_dir/5_place_hold.rpt
set summary [open $reports_dir/5_place_summary.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $summary [format "%-10s %-5s worst slack %s" $name $delay $slack]
  }
}
close $summary
tee -file $reports_dir/5_place_summary.rpt -append {
  report_design_area
  report_tns -max -digits 3
  report_tns -min -digits 3
}
