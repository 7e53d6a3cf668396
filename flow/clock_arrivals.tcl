source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads

# clock arrival at every register and SRAM clock pin of a routed database, at both corners, from its extracted wires
define_corners slow fast
foreach lib $liberty_files { read_liberty -corner slow $lib }
foreach lib $fast_liberty_files { read_liberty -corner fast $lib }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
set spef [file rootname $::env(DATABASE)]
foreach corner {slow fast} {
  read_spef -corner $corner ${spef}_$corner.spef
}

set stream [open $::env(ARRIVALS_FILE) w]
foreach clock {clk_core clk_out} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrivals [lmap corner {slow fast} { clock_arrival $pin $corner }]
    if {"" in $arrivals} {
      error "no clock arrival at $name"
    }
    puts $stream [format "%s\t%s\t%.6f\t%.6f" $clock $name {*}$arrivals]
  }
}
close $stream
