# gatesyn tools/synth.tcl OUT_DIR THREADS SDC TOP SOURCES..
lassign $argv out threads sdc top
set sources [lrange $argv 4 end]

# the views that sign-off times with: the platform's, and the kit's where the platform has none
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# macros and defines of the design description, the base's macros where none are given
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists env(SYNTH_MACROS)] && $env(SYNTH_MACROS) ne ""} {
  set macros $env(SYNTH_MACROS)
}
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
  foreach define $env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}

proc view {platform kit kind file} {
  if {[file exists $platform/$kind/$file]} {
    return $platform/$kind/$file
  }
  return $kit/$kind/$file
}

set_thread_count $threads

# slow corner cells first, then the SRAMs
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty [view $platform $kit lib ${macro}_slow_1p08V_125C.lib]
}

# wires from the technology, not from a wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef [view $platform $kit lef $macro.lef]
}

# cells left to later steps or to nothing
# clock gates are instantiated in the RTL, scan flops come from the scan swap after the floorplan, delay cells from
# hold repair, and the drive-2 reset flop is barred by the platform
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# registers stay as written
# merging equal registers would fold the per-column select registers that the functional ECO changes
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# module borders kept through synthesis, none by default
# Each kept module is built in place with the timing of the whole design, and no logic crosses its ports.
if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP)
}

# modules built once, apart from the rest, each to the times at its ports
# A revision that changes other modules takes the base's port times (SYNTH_BORDERS), so that such a module comes out
# gate for gate as in the base: the equivalence of a revision's own synthesis with a netlist built on the base's
# then has the same cells to pair.
set apart {}
if {[info exists env(SYNTH_APART)] && $env(SYNTH_APART) ne ""} {
  set apart $env(SYNTH_APART)
  set_keep_hierarchy -ports {*}$apart
}
set borders {}
if {[info exists env(SYNTH_BORDERS)] && $env(SYNTH_BORDERS) ne ""} {
  if {$apart eq ""} { error "SYNTH_BORDERS is set, but no module is built apart (SYNTH_APART)" }
  set borders [list -borders $env(SYNTH_BORDERS)]
}

read_rtl -top $top {*}$defines {*}$sources
# the functional constraints' bounds of the read side's wait after an output reset came after the released netlists,
# which were synthesized without them (the layout flow's settings say the same)
set ::reset_wait_bounds 0
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages {*}$borders

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 3 > $out/paths.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to [all_registers -clock $name -data_pins] -path_count 5 -digits 3 > $out/paths_$name.txt
}
report_check_types -violators > $out/electrical.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
# the port times of the modules built apart, for a revision's synthesis
if {$apart ne ""} { report_borders > $out/borders.txt }
# one flat module for the layout, with the made-up names of a module built apart under its instance's path
write_netlist -flat -paths $out/$top.v
