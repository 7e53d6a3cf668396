source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_stage $::env(BASE_DATABASE)
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

extract_wires $results_dir/9_final_base.spef
report_stage eco_base

proc places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  return $places
}
set base_places [places $block]

# cell functions
# Each output function of the Liberty view becomes a Tcl expression over the input pins, so that the patched netlist
# and the base database can be simulated on the same random values. The width is large because an equality of two
# 11-bit words (the bypass lookup) holds once in 2,048 patterns. A revision with wider words sets eco_patterns.
set width [expr {[info exists eco_patterns] ? $eco_patterns : 16384}]
set mask [expr {(1 << $width) - 1}]

proc cell_kind {master} {
  global cell_kind cell_output cell_function
  if {[info exists cell_kind($master)]} {
    return $cell_kind($master)
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set cell_kind($master) physical
  set cell_output($master) {}
  if {$cell ne "" && ([get_property $cell is_sequential] || [get_property $cell is_memory])} {
    set cell_kind($master) state
  } elseif {$cell ne ""} {
    foreach pin [get_lib_pins -quiet */$master/*] {
      set function [get_property $pin function]
      if {[get_property $pin direction] ne "output" || $function eq ""} continue
      set name [get_property $pin name]
      if {$function eq "1"} {
        set text {$mask}
      } else {
        set text "([string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$\0}]]) & \$mask"
      }
      set cell_function($master,$name) $text
      lappend cell_output($master) $name
      set cell_kind($master) logic
    }
  }
  return $cell_kind($master)
}

proc evaluate {master pin values} {
  set mask $::mask
  dict with values {}
  expr $::cell_function($master,$pin)
}

# random value of a register output, port or macro pin, the same in both designs
proc leaf_value {key} {
  global leaf_value width
  if {![info exists leaf_value($key)]} {
    set value 0
    for {set i 0} {$i < $width} {incr i 32} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    set leaf_value($key) $value
  }
  return $leaf_value($key)
}
expr {srand(1)}

# patched netlist
proc read_netlist {file} {
  global new_master new_pins new_driver
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/|//[^\n]*} $text {} text
  foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
    if {$master in {module input output inout wire assign}} continue
    set name [string trimleft $name \\]
    set pins {}
    foreach {match port connection} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^\s()]*)\s*\)} $body] {
      # a bus pin takes a list of nets, the most significant bit first
      set nets [lmap net [split [string trim $connection "{} "] ","] { string trim $net " \\" }]
      set bit [llength $nets]
      foreach net $nets {
        incr bit -1
        set pin [expr {[string match "\{*" $connection] ? "$port\[$bit\]" : $port}]
        if {$net eq ""} continue
        lappend pins $pin $net
        cell_kind $master
        if {$pin in $::cell_output($master) || ($::cell_kind($master) eq "state" && [pin_is_output $master $pin])} {
          set new_driver($net) [list $name $pin]
        }
      }
    }
    set new_master($name) $master
    set new_pins($name) $pins
  }
}

proc pin_is_output {master pin} {
  global pin_output
  if {![info exists pin_output($master,$pin)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set pin_output($master,$pin) [expr {$port ne "" && [get_property $port direction] eq "output"}]
  }
  return $pin_output($master,$pin)
}

proc new_value {net} {
  global new_value new_driver new_master new_pins
  if {[info exists new_value($net)]} {
    return $new_value($net)
  }
  if {![info exists new_driver($net)]} {
    set value [leaf_value port/$net]
  } else {
    lassign $new_driver($net) inst pin
    set master $new_master($inst)
    if {[cell_kind $master] ne "logic"} {
      set value [leaf_value $inst/$pin]
    } else {
      set values {}
      foreach {input source} $new_pins($inst) {
        if {$input ni $::cell_output($master)} { dict set values $input [new_value $source] }
      }
      set value [evaluate $master $pin $values]
    }
  }
  set new_value($net) $value
}

# base database
# Every net that is simulated becomes a candidate that the new logic may reuse.
proc plain {name} {
  string map {\\ {}} $name
}

proc is_load {iterm} {
  expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"}
}

proc base_value {net} {
  global base_value candidates
  set name [$net getName]
  if {[info exists base_value($name)]} {
    return $base_value($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set port [$net get1stBTerm]
    set value [leaf_value [expr {$port eq "NULL" ? "open/$name" : "port/[$port getName]"}]]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[cell_kind $master] ne "logic"} {
      set value [leaf_value [plain [$inst getName]]/$pin]
    } else {
      set values {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set source [$iterm getNet]
        dict set values [[$iterm getMTerm] getName] [expr {$source eq "NULL" ? 0 : [base_value $source]}]
      }
      set value [evaluate $master $pin $values]
    }
  }
  lappend candidates($value) $net
  set base_value($name) $value
}

read_netlist $::env(DESIGN_NETLIST)

# changed, missing and dead registers
set changed {}
set missing {}
foreach name [lsort [array names new_master]] {
  set master $new_master($name)
  if {[cell_kind $master] ne "state" || ![dict exists $new_pins($name) D]} continue
  set register($name) 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set base_net [[$inst findITerm D] getNet]
  if {[new_value [dict get $new_pins($name) D]] != [base_value $base_net]} {
    lappend changed $inst
  }
}
if {[llength $missing]} {
  error "the patched netlist has [llength $missing] registers that the base lacks, such as [lindex $missing 0]"
}

# spare flops are registers that no netlist holds, and stay as they are
set dead {}
foreach inst [$block getInsts] {
  if {[cell_kind [[$inst getMaster] getName]] eq "state" && [$inst findITerm D] ne "NULL"
      && ![info exists register([plain [$inst getName]])] && ![string match spare_* [$inst getName]]} {
    lappend dead $inst
  }
}
puts "eco: [llength $changed] registers change their next state, [llength $dead] registers are dead"

# changed registers' slack before
set changed_pins [get_pins [lmap inst $changed { string cat [$inst getName] /D }]]

set base_slacks [changed_paths $reports_dir/eco_base_changed.rpt]

# places
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set box [[$net get1stBTerm] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} { incr count }
  }
  return $count
}

proc touch {net} {
  set ::touched([$net getName]) 1
}

proc new_cell {master place} {
  global block eco_cell
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_[array size eco_cell]]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  set eco_cell([$inst getName]) $inst
}

proc new_net {} {
  global block net_count
  odb::dbNet_create $block eco_net_[incr net_count]
}
set net_count 0
set reused {}

# constants
# A constant input takes a tie cell that the old logic leaves without loads, or one that the ECO added nearby, and
# a new one otherwise, so that no tie net runs far.
set tie_cells {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
set tie_reach [expr {60 * $dbu}]
set tie_fanout 6
set ties {}

proc tie_net {value place} {
  global tie_cells tie_reach tie_fanout ties
  lassign [dict get $tie_cells [expr {$value != 0}]] master pin
  foreach inst $ties {
    if {[[$inst getMaster] getName] ne $master || [distance [center $inst] $place] > $tie_reach} continue
    set net [[$inst findITerm $pin] getNet]
    if {[loads $net] < $tie_fanout} {
      return $net
    }
  }
  set inst [new_cell $master $place]
  set net [new_net]
  [$inst findITerm $pin] connect $net
  lappend ties $inst
  return $net
}

# candidates for reuse
# The random values only pick the base nets that may stand for a new net, since a difference that few patterns reach
# goes unseen (a reuse hit of the wide-line derivative's row 4 select did). Each pair is then proved on its two cones,
# which end at the leaves that the simulation shares, and only a proved pair may be taken.
proc is_tie {net} {
  global new_driver new_pins
  expr {[info exists new_driver($net)] && [llength $new_pins([lindex $new_driver($net) 0])] == 2}
}

proc gather {net place} {
  global gathered new_driver new_master new_pins cell_output
  if {[info exists gathered($net)] || [is_tie $net]} return
  set gathered($net) $place
  if {![info exists new_driver($net)]} return
  lassign $new_driver($net) name pin
  set master $new_master($name)
  if {[cell_kind $master] ne "logic"} return
  foreach {input source} $new_pins($name) {
    if {$input ni $cell_output($master)} { gather $source $place }
  }
}

foreach inst $changed {
  gather [dict get $new_pins([plain [$inst getName]]) D] [center $inst]
}

# the nearest few base nets with the same values, for each new net
set proof_reach 8
set pairs {}
foreach net [lsort [array names gathered]] {
  set value [new_value $net]
  if {![info exists candidates($value)]} continue
  set ranked {}
  foreach candidate $candidates($value) {
    if {[$candidate getFirstOutput] eq "NULL" && [$candidate get1stBTerm] eq "NULL"} continue
    lappend ranked [list [distance [driver_place $candidate] $gathered($net)] $candidate]
  }
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 $proof_reach-1] {
    lappend pairs [list $net [lindex $entry 1]]
  }
}

# cones as gate modules over the shared leaves
proc leaf_port {key} {
  global leaf_port
  if {![info exists leaf_port($key)]} {
    set leaf_port($key) leaf_[array size leaf_port]
  }
  return $leaf_port($key)
}

proc cone_cell {side master output connections} {
  global cone_cells cone_wires
  set wire ${side}_[llength $cone_wires($side)]
  lappend cone_wires($side) $wire
  set connections [linsert $connections 0 ".$output\($wire\)"]
  lappend cone_cells($side) "  $master c[llength $cone_cells($side)] ([join $connections {, }]);"
  return $wire
}

proc new_signal {net} {
  global new_signal new_driver new_master new_pins cell_output
  if {[info exists new_signal($net)]} {
    return $new_signal($net)
  }
  if {![info exists new_driver($net)]} {
    return [set new_signal($net) [leaf_port port/$net]]
  }
  lassign $new_driver($net) inst pin
  set master $new_master($inst)
  if {[cell_kind $master] ne "logic"} {
    return [set new_signal($net) [leaf_port $inst/$pin]]
  }
  set connections {}
  foreach {input source} $new_pins($inst) {
    if {$input ni $cell_output($master)} { lappend connections ".$input\([new_signal $source]\)" }
  }
  set new_signal($net) [cone_cell new $master $pin $connections]
}

proc base_signal {net} {
  global base_signal
  set name [$net getName]
  if {[info exists base_signal($name)]} {
    return $base_signal($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set port [$net get1stBTerm]
    return [set base_signal($name) [leaf_port [expr {$port eq "NULL" ? "open/$name" : "port/[$port getName]"}]]]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  if {[cell_kind $master] ne "logic"} {
    return [set base_signal($name) [leaf_port [plain [$inst getName]]/$pin]]
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set source [$iterm getNet]
    lappend connections ".[[$iterm getMTerm] getName]\([expr {$source eq "NULL" ? "1'b0" : [base_signal $source]}]\)"
  }
  set base_signal($name) [cone_cell base $master $pin $connections]
}

set cone_cells(new) {}
set cone_cells(base) {}
set cone_wires(new) {}
set cone_wires(base) {}
set assigns(new) {}
set assigns(base) {}
set outputs {}
foreach pair $pairs {
  lassign $pair net candidate
  set output pair_[llength $outputs]
  lappend outputs $output
  lappend assigns(new) "  assign $output = [new_signal $net];"
  lappend assigns(base) "  assign $output = [base_signal $candidate];"
}

set proof_dir $results_dir/eco_proof
file delete -force $proof_dir
file mkdir $proof_dir
set leaves [lsort -dictionary [lmap {key port} [array get leaf_port] { set port }]]
foreach {side file} {new reference.v base implementation.v} {
  set stream [open $proof_dir/$file w]
  puts $stream "module eco_cones ([join [concat $leaves $outputs] {, }]);"
  foreach port $leaves {
    puts $stream "  input $port;"
  }
  foreach port $outputs {
    puts $stream "  output $port;"
  }
  foreach wire $cone_wires($side) {
    puts $stream "  wire $wire;"
  }
  puts $stream [join $cone_cells($side) \n]
  puts $stream [join $assigns($side) \n]
  puts $stream "endmodule"
  close $stream
}

# The proof command comes from the make rule. It answers every pair, and fails where the check itself can't run.
puts [exec {*}$::env(ECO_PROOF) $proof_dir 2>@1]
set stream [open $proof_dir/results.txt]
set answers [string trim [read $stream]]
close $stream

set proof_counts {proved 0 refuted 0 undecided 0}
set record [open $reports_dir/eco_proof.rpt w]
foreach pair $pairs output $outputs {
  lassign $pair net candidate
  set result [expr {[dict exists $answers $output] ? [dict get $answers $output] : "unanswered"}]
  if {![dict exists $proof_counts $result]} {
    error "the proof gave no answer for $output ($net)"
  }
  dict incr proof_counts $result
  if {$result eq "proved"} {
    lappend proved($net) $candidate
  }
  puts $record [format "%-9s %-48s %s" $result $net [$candidate getName]]
}
close $record
puts "eco: [llength $pairs] candidate pairs for [array size gathered] new nets, [dict get $proof_counts proved] proved,\
  [dict get $proof_counts refuted] refuted, [dict get $proof_counts undecided] undecided"

# new logic
# A net of the patched netlist is taken from the nearest base net that the proof shows equal to it, and built from its
# driver otherwise.
proc realize {net place} {
  global mapped proved new_driver new_master new_pins cell_output
  if {[is_tie $net]} {
    return [tie_net [new_value $net] $place]
  }
  if {[info exists mapped($net)]} {
    return $mapped($net)
  }
  if {[info exists proved($net)]} {
    set best ""
    foreach candidate $proved($net) {
      set length [distance [driver_place $candidate] $place]
      if {$best eq "" || $length < $shortest} {
        set best $candidate
        set shortest $length
      }
    }
    if {$best ne ""} {
      touch $best
      lappend ::reused [$best getName]
      return [set mapped($net) $best]
    }
  }
  if {![info exists new_driver($net)] || [cell_kind $new_master([lindex $new_driver($net) 0])] ne "logic"} {
    error "no base net carries $net of the patched netlist"
  }
  lassign $new_driver($net) name pin
  set master $new_master($name)
  set inst [new_cell $master $place]
  set output [new_net]
  [$inst findITerm $pin] connect $output
  set mapped($net) $output
  foreach {input source} $new_pins($name) {
    if {$input ni $cell_output($master)} {
      [$inst findITerm $input] connect [realize $source $place]
    }
  }
  return $output
}

# dead gates, with the antenna diodes on their outputs
proc sweep {names} {
  global block eco_cell
  if {!$::eco_remove_dead_logic} return
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [loads $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[cell_kind [[$inst getMaster] getName]] ne "logic" || [info exists eco_cell([$inst getName])]} continue
    set inputs {}
    set outputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
        incr live [loads $other]
      } else {
        lappend inputs $other
      }
    }
    if {$live} continue
    foreach other $inputs {
      touch $other
      lappend names [$other getName]
    }
    odb::dbInst_destroy $inst
    foreach other $outputs {
      foreach iterm [$other getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $other
    }
  }
}

global_route -start_incremental
remove_fillers

# old next state off, then tie cells left without loads become spares
set sweep {}
foreach inst $changed {
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  touch $net
  lappend sweep [$net getName]
}
set tie_masters [lmap {value cell} $tie_cells { lindex $cell 0 }]
foreach name [lsort -unique $sweep] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {[loads $net] == 0 && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_masters} {
    lappend ties [$driver getInst]
  }
}

foreach inst $changed {
  set iterm [$inst findITerm D]
  $iterm connect [realize [dict get $new_pins([plain [$inst getName]]) D] [center $inst]]
  touch [$iterm getNet]
}

sweep $sweep

# A dead register stays on its leaf as a clock load, so that the registers left on the leaf keep their clock arrival.
# Without that load a leaf of two registers clocked the other 13 ps earlier. Like a spare flop it keeps its place on
# its scan chain, with scan data, scan enable and reset as they were, and only its functional input tied low; the
# chains keep their lengths. It is renamed, so that the equivalence check pairs it with no register of the changed
# RTL. Its output may drive only the chain (a scan data pin, a hold buffer of the scan path or a scan output port)
# and other dead registers.
set clock_loads {}
foreach inst $dead {
  set is_dead([$inst getName]) 1
}

# A logic cell that the ECO leaves in place is live while one of its outputs reaches a load other than dead logic or
# a dead register's functional input.
proc drives_live {inst} {
  global live
  set name [$inst getName]
  if {[info exists live($name)]} {
    return $live($name)
  }
  set live($name) 0
  if {[cell_kind [[$inst getMaster] getName]] ne "logic"} {
    return [set live($name) 1]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return [set live($name) 1]
    }
    foreach load [$net getITerms] {
      if {![is_load $load] || ([info exists ::is_dead([[$load getInst] getName])] && [[$load getMTerm] getName] ne "SCD")} continue
      if {[drives_live [$load getInst]]} {
        return [set live($name) 1]
      }
    }
  }
  return 0
}
set sweep {}
foreach inst $dead {
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {![is_load $iterm] || [info exists is_dead([[$iterm getInst] getName])] || ![drives_live [$iterm getInst]]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "SCD" && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      error "dead register [$inst getName] still drives [[$iterm getInst] getName]"
    }
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    lappend sweep [$net getName]
    $iterm disconnect
  }
  $iterm connect [tie_net 0 [center $inst]]
  touch [$iterm getNet]
  lappend clock_loads [$inst getName]
  $inst rename eco_clock_load_[llength $clock_loads]
  set renamed([$inst getName]) [lindex $clock_loads end]
}
sweep $sweep

# places of the new cells, drawn to the pins that they connect
for {set round 0} {$round < 20} {incr round} {
  foreach name [array names eco_cell] {
    set inst $eco_cell($name)
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [center [$other getInst]] px py
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count} {
      set master [$inst getMaster]
      $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    }
  }
}

# legal places for the new cells alone
file delete -force $reports_dir/9_final_electrical.rpt
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists eco_cell([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# No new cell goes under the Metal1 or Metal2 of a clock net: the held route would release that net, and a rerouted
# branch of the wide derivative's ECO moved 16 registers by -10.46 ps. Placement blockages over those wires and their
# vias keep the new cells off them while the ECO places its cells, and are taken away after.
set clock_blockages {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] ni {Metal1 Metal2}} continue
    lappend clock_blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
puts "eco: [llength $clock_blockages] placement blockages over clock wires on Metal1 and Metal2"
detailed_placement

# slew, capacitance and fanout of the new and reused nets
# Every other net and every base cell is held, because the placement estimates of the routed base see slew misses
# that its extracted wires do not have.
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![info exists eco_cell([$inst getName])]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![info exists touched([$net getName])] && ![string match eco_net_* [$net getName]]}]
}
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach blockage $clock_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# A renamed clock load is a base cell in its place: its wires stay.
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]] || [info exists renamed([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
  }
}
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# timing on the global routes
estimate_parasitics -global_routing
report_stage eco_global
set setup_slack [worst_slack -max -corner slow]
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
puts [format "eco: setup slack %.3f ns, hold slack %.3f ns on the global routes" $setup_slack $hold_slack]

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# record
set final_places [places $block]
set added {}
set moved {}
set masters {}
dict for {name place} $final_places {
  if {[info exists renamed($name)]} {
    if {[dict get $base_places $renamed($name)] ne $place} {
      lappend moved $name
    }
  } elseif {![dict exists $base_places $name]} {
    lappend added $name
    dict incr masters [[[$block findInst $name] getMaster] getName]
  } elseif {[dict get $base_places $name] ne $place} {
    lappend moved $name
  }
}
set kept_names {}
foreach name [array names renamed] {
  dict set kept_names $renamed($name) 1
}
set removed [lmap name [dict keys $base_places] {
  expr {[dict exists $final_places $name] || [dict exists $kept_names $name] ? [continue] : [plain $name]}
}]

set record [open $reports_dir/eco_cells.rpt w]
puts $record "registers with a new next state  [llength $changed]"
puts $record "dead registers kept as clock loads [llength $clock_loads]"
puts $record "base nets reused                 [llength [lsort -unique $reused]]"
puts $record "cells added                      [llength $added]"
puts $record "cells moved                      [llength $moved]"
puts $record "cells removed                    [llength $removed]"
foreach master [lsort [dict keys $masters]] {
  puts $record [format "  added %-26s %4d" $master [dict get $masters $master]]
}
puts $record [format "changed registers, slack before  setup %s  hold slow %s  hold fast %s" {*}$base_slacks]
close $record

set stream [open $reports_dir/eco_changed_pins.txt w]
puts $stream [join [lmap pin $changed_pins { get_full_name $pin }] "\n"]
close $stream

# the removed cells and both names of each renamed clock load, as the frozen check's exceptions
set stream [open $reports_dir/eco_removed.toml w]
puts $stream "# generated by flow/eco_functional.tcl from the cells that it removed or renamed, do not edit"
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name [lsort [concat $removed [lmap name [dict keys $kept_names] { plain $name }] [array names renamed]]] {
  puts $stream "  \"$name\","
}
puts $stream "\]"
close $stream
puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $removed] removed"

# nets to route
# Every net that the change left without wire is routed while all others are held, so that the router can move no
# clock wire. A net with a single pin needs none.
write_def $results_dir/eco_patched.def
set stream [open $results_dir/eco_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $stream [$net getName]
}
close $stream

# The clock wires of the held nets keep eco_clock_tracks more than their rule's spacing from new wires, since a new
# wire at the rule's spacing over a long run still moved that clock's register arrivals by up to 14 ps.
set stream [open $results_dir/eco_added.txt w]
puts $stream [join $added "\n"]
close $stream
exec python3 [file join [file dirname [info script]] held_route.py] hold $results_dir/eco_patched.def \
  $results_dir/eco_nets.txt $results_dir/eco_held.def $eco_clock_tracks $results_dir/eco_added.txt
