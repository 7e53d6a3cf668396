source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $reports_dir

read_db $::env(BASE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# the one instance whose plain name matches a glob pattern
proc instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "metal_eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal_eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# spare cells by kind, from their names
array set pool {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind]} {
    lappend pool($kind) $inst
  }
}

# A spare with a pin under a clock wire on Metal1 or Metal2 is left out, since the router finds no access to that
# pin and a metal-only change may not move the clock wire.
set spare_pins {}
foreach kind [array names pool] {
  foreach inst $pool($kind) {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set box [$iterm getBBox]
      lappend spare_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
}
# the boxes {x0 y0 x1 y1 tag} that a net's wires cover on Metal1 or Metal2
proc covered_boxes {net boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set box [$wire getBBox]
  set near {}
  foreach pin $boxes {
    lassign $pin x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { lappend near $pin }
  }
  set covered {}
  if {![llength $near]} { return $covered }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
    foreach pin $near {
      lassign $pin x0 y0 x1 y1
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        lappend covered $pin
      }
    }
  }
  return $covered
}

set under_clock {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [covered_boxes $net $spare_pins] { lappend under_clock [lindex $pin 4] }
}
set under_clock [lsort -unique $under_clock]
foreach kind [array names pool] {
  set pool($kind) [lmap inst $pool($kind) { expr {[$inst getName] in $under_clock ? [continue] : $inst} }]
}
puts "metal_eco: [llength $under_clock] spares with a pin under a clock wire are left out"
set used {}

# the nearest unused spare of a kind
proc take {kind place purpose} {
  global pool used dbu
  lassign $place x y
  set best ""
  foreach inst $pool($kind) {
    if {[lsearch -exact $used $inst] >= 0} continue
    lassign [center $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: no spare $kind left for $purpose"
  }
  lappend used $best
  # the spares were kept from repair by dont_touch, which would also refuse the rewiring
  $best setDoNotTouch 0
  lassign [center $best] cx cy
  puts $::report [format "%-28s %-6s %-34s %9.2f %9.2f %8.1f" $purpose $kind [$best getName] \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {$best_distance / $dbu}]]
  return $best
}

# nets whose pins change, to be routed again
set changed {}
proc touch {net} {
  lappend ::changed [$net getName]
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "metal_eco: [$inst getName] has no output"
}

# one spare gate: inputs on the given nets, its output on a new net
proc gate {kind purpose place inputs} {
  set inst [take $kind $place $purpose]
  foreach {pin net} $inputs {
    connect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block "invalid_code_$purpose"]
  connect [output_iterm $inst] $net
  return $net
}

set report [open $reports_dir/metal_eco_spares.rpt w]
puts $report [format "%-28s %-6s %-34s %9s %9s %8s" function kind spare x_um y_um from_um]

# configuration write to 0x34
set write_flop [instance {u_input.config_write*}]
set data_flop [instance {u_input.config_data\[0\]*}]
foreach bit {0 1 2 3 4 5 6} {
  set address_flop($bit) [instance "u_input.config_address\\\[$bit\\\]*"]
  set address($bit) [pin_net $address_flop($bit) Q]
}
set write [pin_net $write_flop Q]
set data [pin_net $data_flop Q]
set decode_place [centroid [concat $write_flop $data_flop [lmap bit {0 1 2 3 4 5 6} { set address_flop($bit) }]]]

set high_zero [gate or2 address_6_or_3 $decode_place [list A $address(6) B $address(3)]]
set low_zero [gate or2 address_1_or_0 $decode_place [list A $address(1) B $address(0)]]
set zeros [gate nor2 address_zeros $decode_place [list A $high_zero B $low_zero]]
set not_upper [gate nand2 address_not_5_and_4 $decode_place [list A $address(5) B $address(4)]]
set not_write [gate nand2 address_not_2_and_write $decode_place [list A $address(2) B $write]]
set ones [gate nor2 address_ones $decode_place [list A $not_upper B $not_write]]
set select [gate and2 select $decode_place [list A $zeros B $ones]]

# the register, a spare flop of the core clock with the core reset
set code_flop [take flop_core $decode_place register]
# the reset tree's buffers are passed to the net that drives them
proc reset_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [pin_net [$driver getInst] A]
  }
  error "metal_eco: no reset source within 32 buffers of [$net getName]"
}
if {[reset_source [pin_net $code_flop RESET_B]] ne [reset_source [pin_net [instance {u_config.fit_mode*}] RESET_B]]} {
  error "metal_eco: [$code_flop getName] is not on the configuration registers' reset"
}
set code [pin_net $code_flop Q]
set next [gate mux2 next $decode_place [list A0 $code A1 $data S $select]]
connect [$code_flop findITerm D] $next

# mask at the result register
set result_flops {}
foreach bit [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^u_refine\.result_word\[(\d+)\]} [plain [$inst getName]] -> bit] ? $bit : [continue]}
}]] {
  set result($bit) [instance "u_refine.result_word\\\[$bit\\\]*"]
  lappend result_flops $result($bit)
}
if {[llength $result_flops] != 23} {
  error "metal_eco: [llength $result_flops] result_word registers, not 23"
}
set mask_place [centroid $result_flops]

# the code crosses the die through a strong spare buffer beside the register
set code_far [gate buf code_far [center $code_flop] [list A $code]]
set valid [pin_net $result(19) D]
set invalid [gate inv invalid $mask_place [list A $valid]]
set mask [gate and2 mask $mask_place [list A $code_far B $invalid]]

# The disparity field takes the inverted mask from gates of its own near each group of result registers, so that
# no net of a small gate spans the die. A group of more than eight parts where its registers lie farthest apart.
set groups [list [lsort -real -index 1 [lmap bit {0 1 2 3 4 5 6 7 8 9 10} { list $bit [lindex [center $result($bit)] 0] }]]]
while {[set index [lsearch -exact [lmap part $groups { expr {[llength $part] > 8} }] 1]] >= 0} {
  set part [lindex $groups $index]
  set widest -1
  set cut 1
  for {set i 1} {$i < [llength $part]} {incr i} {
    set gap [expr {[lindex $part $i 1] - [lindex $part [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set groups [lreplace $groups $index $index [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]]
}
set group 0
foreach part $groups {
  set bits [lmap item $part { lindex $item 0 }]
  set keep [gate nand2 keep_$group [centroid [lmap bit $bits { set result($bit) }]] [list A $code_far B $invalid]]
  foreach bit $bits {
    set flop $result($bit)
    set masked [gate and2 disp_$bit [center $flop] [list A [pin_net $flop D] B $keep]]
    connect [$flop findITerm D] $masked
  }
  incr group
}
for {set bit 11} {$bit <= 18} {incr bit} {
  set flop $result($bit)
  set masked [gate or2 cost_[expr {$bit - 11}] [center $flop] [list A [pin_net $flop D] B $mask]]
  connect [$flop findITerm D] $masked
}
close $report

# tie nets left without loads are taken off their tie cells
set removed_nets {}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}

# the tie nets of every island that gives a spare are routed again as well, since their wires run over the cells
# and could shut in the output pins that the change takes
foreach inst $used {
  regexp {^(spare_\d+)_} [$inst getName] -> island
  foreach tie [lsort -unique [lmap other [$block getInsts] {
    expr {[string match ${island}_tie_* [$other getName]] ? $other : [continue]}
  }]] {
    set net [[$tie findITerm L_LO] getNet]
    if {$net ne "NULL"} { touch $net }
  }
}

# Nets of the base that run over a taken spare's pins on Metal1 or Metal2 are routed again too, since the router
# finds no access to a pin under another net's wire. A clock net there stops the change.
set touched [lsort -unique $changed]
set pin_boxes {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [lsearch -exact -sorted $touched [[$iterm getNet] getName]] < 0} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$iterm getNet] getName]]
  }
}
set cleared {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [lsearch -exact -sorted $touched [$net getName]] >= 0} continue
  if {![llength [covered_boxes $net $pin_boxes]]} continue
  if {[$net getSigType] eq "CLOCK"} {
    error "metal_eco: clock net [$net getName] runs over a taken spare's pin"
  }
  touch $net
  lappend cleared [$net getName]
}
puts "metal_eco: [llength $cleared] nets of the base run over taken spare pins and are routed again"
set stream [open $reports_dir/metal_eco_cleared.rpt w]
puts $stream [join $cleared \n]
close $stream

# the changed nets lose their wires, and the removed ones are listed as such
set nets [open $results_dir/eco_nets.txt w]
foreach name [lsort -unique $removed_nets] { puts $nets "-$name" }
set rerouted 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $nets $name
  incr rerouted
}
close $nets
puts "metal_eco: [llength $used] spares used, $rerouted nets to route"

write_db $results_dir/eco_patched.odb
write_def $results_dir/eco_patched.def
