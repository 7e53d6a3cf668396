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
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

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
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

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

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage 6_cts_built

# repair at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $results_dir/6_cts.odb

estimate_parasitics -placement
report_stage 6_cts
