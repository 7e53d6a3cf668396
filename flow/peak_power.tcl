source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# typical corner of the kit, cells and both SRAMs
read_liberty $pdk_lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $pdk_lib_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(SPEF_FILE)

# activity of the chosen window, cut from the dump beforehand
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
report_activity_annotation -report_unannotated > $power_dir/annotation.rpt

# power by group and by SRAM
report_power -digits 6 > $power_dir/power.rpt
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 11} {
  error "[llength $srams] SRAM instances, not 11"
}
report_power -instances $srams -digits 6 > $power_dir/srams.rpt

# grid resistances of the kit
# The database holds the platform's estimation values, ten times the kit's sheet resistance on Metal1 and a tenth of
# its via resistance, so every routing and cut layer takes the technology LEF's value again before the solve.
set stream [open $pdk_lib_dir/sg13g2_stdcell/lef/sg13g2_tech.lef]
set tech_text [read $stream]
close $stream
set tech [ord::get_db_tech]
set restored 0
foreach {- name body} [regexp -all -inline {\nLAYER (\S+?)\n(.*?)\nEND \1\n} $tech_text] {
  if {[regexp {\n\s*RESISTANCE RPERSQ ([0-9.]+) ;} $body -> ohms]} {
    [$tech findLayer $name] setResistance $ohms
    incr restored
  } elseif {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
    [$tech findLayer $name] setResistance $ohms
    incr restored
  }
}
if {$restored < 14} {
  error "$restored layer resistances in the technology LEF, fewer than the 14 of the stack"
}

# sources along every supply pin stripe
# The chip holds each TopMetal1 pin stripe at its supply, so every stripe gets a source every 5 um along its length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source_pitch 5.0
foreach net {VDD VSS} volts {1.2 0.0} {
  set source_file $power_dir/$net.sources
  set stream [open $source_file w]
  set stripes 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        incr stripes
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$x1 - $x0 > $y1 - $y0} {
          for {set x [expr {$x0 + $size / 2}]} {$x <= $x1} {set x [expr {$x + $source_pitch}]} {
            puts $stream [format "%.3f, %.3f, %.3f, %.2f" $x [expr {($y0 + $y1) / 2}] $size $volts]
          }
        } else {
          for {set y [expr {$y0 + $size / 2}]} {$y <= $y1} {set y [expr {$y + $source_pitch}]} {
            puts $stream [format "%.3f, %.3f, %.3f, %.2f" [expr {($x0 + $x1) / 2}] $y $size $volts]
          }
        }
      }
    }
  }
  close $stream
  if {$stripes == 0} {
    error "no TopMetal1 pin of $net"
  }
  puts "supply pins: $net $stripes TopMetal1 stripes"

  # static drop at the power above
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $source_file -error_file $power_dir/$net.grid_errors.txt \
    -voltage_file $power_dir/$net.voltage.csv
}
