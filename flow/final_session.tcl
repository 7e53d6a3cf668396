# The final stage of an ECO that was routed outside the database: the routed DEF is read with both corners, and the
# layout is checked and written with its netlist and parasitics. Sourced by eco_final.tcl and metal_eco_final.tcl.

# the spliced layout, read from DEF as the router wrote it, with supply connection rules that a DEF does not carry
proc read_routed_def {path} {
  global liberty_files fast_liberty_files lef_files sdc_file rc_script signal_layers
  define_corners slow fast
  foreach lib $liberty_files { read_liberty -corner slow $lib }
  foreach lib $fast_liberty_files { read_liberty -corner fast $lib }
  foreach lef $lef_files { read_lef $lef }
  read_def $path
  connect_supplies
  set ::clock_tree_built 1
  read_sdc $sdc_file
  uplevel #0 [list source $rc_script]
  set_routing_layers -signal $signal_layers
}

# placement, antenna and router checks, then the final database, DEF, netlist and parasitics; an antenna fault stops
# the stage, since a rerouted net over the ratio needs a diode that only a new patch can connect
proc write_final {} {
  global reports_dir results_dir fill_cells
  check_placement -verbose
  check_antennas -report_file $reports_dir/9_final_antenna.rpt
  drt::check_drc -output_file $reports_dir/9_final_drc.rpt

  set stream [open $reports_dir/9_final_antenna.rpt]
  set antenna_nets [regexp -all -line -inline {^Net: (\S+)} [read $stream]]
  close $stream
  if {[llength $antenna_nets]} {
    error "antenna faults on [expr {[llength $antenna_nets] / 2}] nets, first [lindex $antenna_nets 1]"
  }

  write_db $results_dir/9_final.odb
  write_def $results_dir/9_final.def
  write_verilog -remove_cells $fill_cells $results_dir/9_final.v

  extract_wires $results_dir/9_final.spef
  report_stage 9_final
}
