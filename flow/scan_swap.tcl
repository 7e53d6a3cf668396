source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $liberty_files { read_liberty $lib }
read_db $results_dir/2_floorplan.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on the scan_en port"
}

# flops to their scan twins, same drive
# dbInst swapMaster refuses masters with other pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $name -> flop]} continue
  set twin [$db findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${inst_name}_unscanned"
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    odb::dbITerm_connect [$scan_inst findITerm $pin] $net
  }
  odb::dbITerm_connect [$scan_inst findITerm SCE] $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# every flop must now be a scan flop
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  if {[$master findMTerm SCE] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

write_db $results_dir/3_scan.odb
