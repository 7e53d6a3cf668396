source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set power_dir $::env(POWER_DIR)
file mkdir $power_dir
set table_power [info exists ::env(INSTANCE_POWER)]

# typical corner of the kit, cells and both SRAMs
if {!$table_power} {
  read_liberty $pdk_lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master $sram_masters {
    read_liberty $pdk_lib_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
}

# cell supply pins cut to the rail
# OpenROAD's grid solver takes every shape of a cell's supply pin as grid metal, and the stubs that the kit's cells
# draw from the rail into the cell then hide most of the rail's resistance along a row. The solve therefore reads a
# copy of the cell LEF whose supply pins keep only their full-width piece on the rail. PIN_SHAPES=drawn keeps the
# pins as drawn, which is how sign-off reads them.
set pin_shapes [expr {[info exists ::env(PIN_SHAPES)] ? $::env(PIN_SHAPES) : "rail"}]
if {$pin_shapes eq "rail"} {
  set stream [open $cell_lef]
  set cell_text [read $stream]
  close $stream
  set lines {}
  set pin_lines {}
  set supply_pins 0
  foreach line [split $cell_text \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width]} {
      lappend lines $line
    } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
      set pin_lines [list $line]
    } elseif {[llength $pin_lines] && [regexp "^\\s*END\\s+$pin\\s*\$" $line]} {
      lappend pin_lines $line
      if {[regexp {USE\s+(POWER|GROUND)} [join $pin_lines \n]]} {
        set kept 0
        foreach pin_line $pin_lines {
          if {[regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $pin_line -> x0 x1]} {
            if {$x0 > 0 || $x1 < $width} {
              continue
            }
            incr kept
          }
          lappend lines $pin_line
        }
        if {$kept == 0} {
          error "supply pin $pin of a cell $width um wide has no rect across the cell"
        }
        incr supply_pins
      } else {
        lappend lines {*}$pin_lines
      }
      set pin_lines {}
    } elseif {[llength $pin_lines]} {
      lappend pin_lines $line
    } else {
      lappend lines $line
    }
  }
  set rail_lef $power_dir/cells_rail_pins.lef
  set stream [open $rail_lef w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  set lef_files [lreplace $lef_files [lsearch -exact $lef_files $cell_lef] [lsearch -exact $lef_files $cell_lef] $rail_lef]
  puts "supply pins: $supply_pins cut to the rail"
} elseif {$pin_shapes ne "drawn"} {
  error "PIN_SHAPES is $pin_shapes, not rail or drawn"
}

foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

if {$table_power} {
  # power of each instance from a table
  # The table is sign-off's instance list (instance and total_w columns, names without escapes), so that the grid
  # is solved at exactly the power that sign-off solved it at.
  set plain_names [dict create]
  foreach inst [$block getInsts] {
    dict set plain_names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set stream [open $::env(INSTANCE_POWER)]
  set header [split [gets $stream] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    error "$::env(INSTANCE_POWER) has no instance or total_w column"
  }
  set count 0
  set total 0.0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $power_column]
    if {![dict exists $plain_names $name]} {
      error "$name of the power table is not in the layout"
    }
    set_pdnsim_inst_power -inst [dict get $plain_names $name] -power $watts
    incr count
    set total [expr {$total + $watts}]
  }
  close $stream
  if {$count != [llength [$block getInsts]]} {
    error "the power table has $count instances and the layout [llength [$block getInsts]]"
  }
  puts [format "instance power: %d instances, %.4f mW" $count [expr {$total * 1e3}]]
} else {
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
}

# grid resistances of the kit
# A database written after the flow's set_layer_rc holds ten times the kit's sheet resistance on Metal1 and a tenth of
# its via resistance, so every routing and cut layer takes the technology LEF's value before the solve, as in sign-off.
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

# supply pins as sources
# The chip holds every TopMetal1 pin stripe at its supply over its whole length, as sign-off feeds the net.
foreach net {VDD VSS} volts {1.2 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
  set stripes 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          error "a pin of $net lies on [[$box getTechLayer] getName], not TopMetal1"
        }
        incr stripes
      }
    }
  }
  if {$stripes == 0} {
    error "no TopMetal1 pin of $net"
  }
  puts "supply pins: $net $stripes TopMetal1 stripes"

  # static drop at the power above
  analyze_power_grid -net $net -source_type FULL -error_file $power_dir/$net.grid_errors.txt \
    -voltage_file $power_dir/$net.voltage.csv
}
