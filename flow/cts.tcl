source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_stage $results_dir/5_place.odb 0
set block [ord::get_db_block]

# register tree
# The SRAM clock pins are taken off before the tree is built, since the builder would balance them with the registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_slew $cts_max_slew -apply_ndr none

# early branch for the SRAM clock pins
# A tree of its own from the clock port, with its few levels, reaches the SRAMs ahead of the register leaves.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
foreach iterm $sram_clock_pins { $iterm connect $port_net }
set port_box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set root_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {[$port_box yMax] / double($dbu) + 10.0}]]
insert_buffer -buffer_cell $cts_root_buffer -net $port_net \
  -load_pins [lmap iterm $sram_clock_pins { get_pins [[$iterm getInst] getName]/$sram_clock_pin }] \
  -location $root_location -buffer_name sram_clock_root -net_name $sram_clock_net
set sram_net [[lindex $sram_clock_pins 0] getNet]
$sram_net rename $sram_clock_net
$sram_net setSigType CLOCK
clock_tree_synthesis -clk_nets [$sram_net getName] -root_buf $cts_root_buffer -buf_list $sram_tree_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none

# register tree delay
# Where the SRAM read paths need more lead than the early branch gives, a chain at the register tree's root delays
# every register, and no SRAM, by the same amount.
set sram_root ""
foreach iterm [$sram_net getITerms] {
  if {[$iterm isOutputSignal]} { set sram_root [$iterm getInst] }
}
set link 0
foreach cell $register_root_delay {
  set loads {}
  set load_iterms {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $sram_root} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend load_iterms $iterm
    }
  }
  insert_buffer -buffer_cell $cell -net $port_net -load_pins $loads -location $root_location \
    -buffer_name register_clock_delay_$link -net_name clk_core_delay_$link
  [[lindex $load_iterms 0] getNet] setSigType CLOCK
  incr link
}

# clock routing rules
# The trees are built without the builder's own rule, so that every clock net takes the rule of its class alone.
create_ndr -name $clock_rule_wide -width [list $clock_rule_layers *2] -spacing [list $clock_rule_layers *2]
create_ndr -name $clock_rule_leaf -spacing [list $clock_rule_layers *2]
assign_clock_rules $block $reports_dir/6_cts_clock_rules.rpt

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage 6_cts_built

# tree census
# Every buffer, inverter and delay cell reached from a clock port is counted by tree, level, kind and size. A cell
# that drives one other tree cell and nothing else is a repeater when that cell lies farther than
# tree_repeater_distance and a delay cell otherwise.
set tree_repeater_distance 40.0
set tree_cell_pattern {^sg13g2_(buf|inv|dlygate|dlyb)}
set census {}
set leaf_fanouts {}
set queue {}
foreach clock {clk_core clk_out} {
  lappend queue [list [[$block findBTerm $clock] getNet] 0 $clock 0]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level tree gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set is_gate [string match *lgcp* $master]
    if {![regexp $tree_cell_pattern $master] && !$is_gate} continue
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    if {$output eq "NULL" || $output eq ""} continue
    set branch $tree
    if {[string match sram_clock_root* [$inst getName]]} { set branch sram }
    if {$is_gate} {
      dict incr census "$branch gate $level"
      lappend queue [list $output [expr {$level + 1}] $branch 1]
      continue
    }
    set cells 0
    set sinks 0
    set far 0
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      if {[regexp $tree_cell_pattern $load_master]} {
        incr cells
        lassign [$inst getLocation] x0 y0
        lassign [$load_inst getLocation] x1 y1
        if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $tree_repeater_distance} { set far 1 }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      set kind leaf
      dict lappend leaf_fanouts "$branch [expr {$gated ? "gated" : "free"}]" [expr {$sinks + $cells}]
    } elseif {$cells > 1} {
      set kind branch
    } elseif {$far} {
      set kind repeater
    } else {
      set kind delay
    }
    if {[string match register_clock_delay* [$inst getName]]} { set kind root_delay }
    if {$gated} { set kind gated_$kind }
    dict incr census "$branch buffer $level"
    dict incr census "$branch kind $kind"
    dict incr census "$branch master $master"
    lappend queue [list $output [expr {$level + 1}] $branch $gated]
  }
}

set stream [open $reports_dir/6_cts_tree.rpt w]
foreach branch {clk_core sram clk_out} {
  set total 0
  dict for {key count} $census {
    if {[lindex $key 0] eq $branch && [lindex $key 1] eq "buffer"} { incr total $count }
  }
  puts $stream "tree $branch: $total buffers"
  foreach part {buffer gate kind master} {
    dict for {key count} $census {
      if {[lindex $key 0] eq $branch && [lindex $key 1] eq $part} {
        puts $stream [format "  %-7s %-22s %6d" $part [lindex $key 2] $count]
      }
    }
  }
  foreach side {free gated} {
    if {![dict exists $leaf_fanouts "$branch $side"]} continue
    set histogram {}
    foreach fanout [dict get $leaf_fanouts "$branch $side"] { dict incr histogram $fanout }
    set line "  leaf fanout, $side"
    foreach fanout [lsort -integer [dict keys $histogram]] { append line " $fanout:[dict get $histogram $fanout]" }
    puts $stream $line
  }
}
close $stream
tee -file $reports_dir/6_cts_tree.rpt -append -quiet "report_power -corner slow"

# repair at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
assign_clock_rules $block $reports_dir/6_cts_clock_rules.rpt

write_db $results_dir/6_cts.odb

estimate_parasitics -placement
report_stage 6_cts
