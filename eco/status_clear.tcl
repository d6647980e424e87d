# Status clear on spare gates

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl
set results $::env(ECO_RESULTS)

# Metal4 and the layers above keep release 1.2's shapes.
set ECO_BOTTOM_LAYER Metal2
set ECO_TOP_LAYER Metal3
set REGION_MARGIN 40
set PIN_WINDOW 0.5

# Stop with a message, so that make sees a failure.
proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# load release 1.2's routed layout from its DEF
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring\.[^$]+)\$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}

proc register_output {name} {
  global registers
  if {![dict exists $registers $name]} {
    fail "no register $name"
  }
  set net [[[dict get $registers $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    fail "register $name drives no net"
  }
  return $net
}

# input nets of a cell, by pin name
proc input_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the input port behind a chain of buffers, or nothing
proc source_port {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the ring's registers that the change reads
set captured [register_output u_ring.captured]
set second_captured [register_output u_ring.second_captured]
set forward_bit [register_output {u_ring.ring_out_data[2]}]
foreach bit {7 6 2 0} {
  set head($bit) [register_output "u_ring.buffer_address\[$bit\]"]
  set second($bit) [register_output "u_ring.second_address\[$bit\]"]
}
set lost_flop [dict get $registers u_ring.write_lost]
set lost_d [$lost_flop findITerm D]
set lost_next [$lost_d getNet]
set lost_update [driver_of $lost_next]

# Find the frame close as the net that the write_lost update, a load of
# captured and a load of second_captured all take.
proc load_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm Q] eq "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}
set update_inputs [dict values [input_nets $lost_update]]
set close_nets {}
foreach head_gate [load_gates $captured] {
  foreach second_gate [load_gates $second_captured] {
    foreach net [dict values [input_nets $head_gate]] {
      if {$net ni [list $captured $second_captured] && $net in [dict values [input_nets $second_gate]] &&
          $net in $update_inputs} {
        lappend close_nets [list $net $head_gate $second_gate]
      }
    }
  }
}
if {[llength $close_nets] != 1} {
  fail "[llength $close_nets] candidates for the frame close, not one"
}
lassign [lindex $close_nets 0] write_close commit_gate second_gate
puts "eco: frame close [$write_close getName], commit in [$commit_gate getName], second entry's close in [$second_gate getName]"

# the pins of the two gates that take captured and second_captured
proc pin_on {inst net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    fail "[$inst getName] takes [$net getName] on [llength $pins] pins"
  }
  return [lindex $pins 0]
}
set commit_pin [pin_on $commit_gate $captured]
set second_pin [pin_on $second_gate $second_captured]

# Find the writable decode of bits 2 to 0 as the one cell that takes ring_in_data 0, 1 and 2.
set low_decodes {}
foreach inst [$block getInsts] {
  set ports [lmap net [dict values [input_nets $inst]] {source_port $net}]
  if {[lsort $ports] eq {{ring_in_data[0]} {ring_in_data[1]} {ring_in_data[2]}}} {
    lappend low_decodes $inst
  }
}
if {[llength $low_decodes] != 1} {
  fail "[llength $low_decodes] cells decode ring_in_data 2 to 0, not one"
}
set low_decode [lindex $low_decodes 0]
set decode_inputs [input_nets $low_decode]
if {[[$low_decode getMaster] getName] ne "sg13g2_o21ai_1" ||
    [source_port [dict get $decode_inputs B1]] ne {ring_in_data[2]}} {
  fail "[$low_decode getName] is not !((bit 0 | bit 1) & bit 2)"
}
set old_low [[$low_decode findITerm Y] getNet]
set low_loads {}
foreach iterm [$old_low getITerms] {
  if {[$iterm isInputSignal]} {
    lappend low_loads $iterm
  }
}
if {[llength $low_loads] != 1} {
  fail "the decode [$old_low getName] has [llength $low_loads] loads"
}
set writable_pin [lindex $low_loads 0]
foreach {pin net} $decode_inputs {
  set bit_net([string index [source_port $net] end-1]) $net
}
puts "eco: writable decode [$low_decode getName], its load [[$writable_pin getInst] getName]/[[$writable_pin getMTerm] getName]"

# Take the west cluster nearest the write_lost flop.
lassign [$lost_flop getLocation] flop_x flop_y
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${SPARE_PREFIX}(west_\[0-9\]+)_(\[a-z0-9\]+_\[0-9\]+)_(\[0-9\]+)\$" [$inst getName] -> cluster cell index]} {
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $inst $x $y]
  }
}
set nearest ""
foreach {cluster cells} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]] / [llength $cells]}]
  set distance [expr {hypot($x - $flop_x, $y - $flop_y) / $dbu}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $cluster
    set nearest_distance $distance
  }
}
puts [format "eco: cluster %s%s, %.0f um from the write_lost flop" $SPARE_PREFIX $nearest $nearest_distance]

# hand out the cluster's gates by kind, lowest index first
set free_cells [dict create]
set named [lmap cell [dict get $clusters $nearest] {list [[lindex $cell 0] getName] [lindex $cell 0]}]
foreach cell [lsort -dictionary -index 0 $named] {
  dict lappend free_cells [[[lindex $cell 1] getMaster] getName] [lindex $cell 1]
}
proc take_spare {master} {
  global free_cells
  if {![dict exists $free_cells $master] || [llength [dict get $free_cells $master]] == 0} {
    fail "the cluster has no $master left"
  }
  set cells [dict get $free_cells $master]
  dict set free_cells $master [lrange $cells 1 end]
  return [lindex $cells 0]
}

# Gates of the change: name, cell, and the net of each input pin. Names
# that another gate of the list makes stand for that gate's output.
set gates {
  eco_writable_low sg13g2_nand2_1 {A bit2 B bit1}
  eco_head_high sg13g2_nor2_1 {A head7 B head6}
  eco_head_low sg13g2_and2_1 {A head2 B head0}
  eco_captured_n sg13g2_inv_1 {A captured}
  eco_commit_ok sg13g2_a21oi_1 {A1 eco_head_high A2 eco_head_low B1 eco_captured_n}
  eco_head_clear sg13g2_nor2_1 {A eco_captured_n B eco_commit_ok}
  eco_second_high sg13g2_nor2_1 {A second7 B second6}
  eco_second_low sg13g2_and2_1 {A second2 B second0}
  eco_second_captured_n sg13g2_inv_1 {A second_captured}
  eco_second_ok sg13g2_a21oi_1 {A1 eco_second_high A2 eco_second_low B1 eco_second_captured_n}
  eco_second_clear sg13g2_nor2_1 {A eco_second_captured_n B eco_second_ok}
  eco_status_n sg13g2_nor2_1 {A eco_head_clear B eco_second_clear}
  eco_close_n sg13g2_nand2_1 {A write_close B forward_bit}
  eco_keep sg13g2_or2_1 {A eco_close_n B eco_status_n}
  eco_lost_next sg13g2_and2_1 {A lost_next B eco_keep}
}
set design_nets [dict create bit2 $bit_net(2) bit1 $bit_net(1) captured $captured second_captured $second_captured \
  write_close $write_close forward_bit $forward_bit lost_next $lost_next]
foreach bit {7 6 2 0} {
  dict set design_nets head$bit $head($bit)
  dict set design_nets second$bit $second($bit)
}

# design pins that move onto a new net
set moved_pins [list $writable_pin eco_writable_low $commit_pin eco_commit_ok $second_pin eco_second_ok \
  $lost_d eco_lost_next]

# nets whose pins change, with the pins before the change
set touched [dict create]
proc touch {net} {
  global touched
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# make the new nets and hang each gate's output on its own
set new_nets [dict create]
set used_spares {}
foreach {name master pins} $gates {
  set inst [take_spare $master]
  lappend used_spares $inst
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  set output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
  [$inst findITerm $output] connect $net
  set spare_of($name) $inst
}

# move the spare inputs from their ties to the design's nets
foreach {name master pins} $gates {
  set inst $spare_of($name)
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[dict exists $new_nets $source]} {
      set net [dict get $new_nets $source]
    } else {
      set net [dict get $design_nets $source]
      touch $net
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts "eco: $name on [$inst getName] ([string map {sg13g2_ {}} $master])"
}

# move the design pins onto the new nets
foreach {iterm name} $moved_pins {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $name]
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to $name"
}

# every input of a used spare must now be on a design net
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match ${SPARE_PREFIX}*_tie_* [[$iterm getNet] getName]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# the via of a wire shape, from the technology or generated
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# the routing layers that a wire uses, by routing level
proc wire_levels {net} {
  set levels {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $levels
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lappend levels [[[shape_via $shape] getTopLayer] getRoutingLevel]
    } else {
      lappend levels [[$shape getTechLayer] getRoutingLevel]
    }
  }
  return [lsort -unique -integer $levels]
}

# Sort the touched nets. A net that lost a pin is routed again whole, which
# is only allowed below Metal4. A net that only gained loads keeps its wires
# and gets a branch from its driver.
set top_level [[[ord::get_db_tech] findLayer $ECO_TOP_LAYER] getRoutingLevel]
set rerouted {}
set branched {}
foreach {name pins_before} $touched {
  set net [$block findNet $name]
  set pins_after [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set lost [lmap pin $pins_before {expr {$pin in $pins_after ? [continue] : $pin}}]
  set levels [wire_levels $net]
  if {[llength $lost] > 0} {
    if {[llength $levels] > 0 && [lindex $levels end] > $top_level} {
      fail "$name loses [join $lost {, }] but has wires up to level [lindex $levels end]"
    }
    lappend rerouted $net
  } else {
    lappend branched $net
  }
}
puts "eco: [dict size $new_nets] new nets, [llength $rerouted] nets routed again, [llength $branched] nets with a branch"

# The branch of a net that only gained loads is routed as a net of its own,
# from the driver's pin to the new loads, and joined to the net afterwards.
set branch_nets {}
foreach net $branched {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    fail "[$net getName] has no driving cell"
  }
  set gained [lmap iterm [$net getITerms] {
    expr {[$iterm getName] in [dict get $touched [$net getName]] ? [continue] : $iterm}}]
  set branch [odb::dbNet_create $block eco_branch_[llength $branch_nets]]
  foreach iterm [concat [list $driver] $gained] {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend branch_nets $branch $net
}

# area around every pin of the nets to route
set route_nets [concat [dict values $new_nets] $rerouted [dict keys $branch_nets]]
set region [odb::Rect]
set first 1
foreach net $route_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$first} {
      set region [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set first 0
    } else {
      $region merge $box
    }
  }
}
set margin [expr {round($REGION_MARGIN * $dbu)}]
set region [odb::Rect [expr {[$region xMin] - $margin}] [expr {[$region yMin] - $margin}] \
  [expr {[$region xMax] + $margin}] [expr {[$region yMax] + $margin}]]
puts [format "eco: routing area %.1f %.1f %.1f %.1f um" [expr {[$region xMin] / double($dbu)}] \
  [expr {[$region yMin] / double($dbu)}] [expr {[$region xMax] / double($dbu)}] [expr {[$region yMax] / double($dbu)}]]

# Hold every other net: its wires in the area become special wires, the rest
# are left out of this session, and the router sees none of it as its own.
proc hold_net {net {owner ""} {window ""}} {
  global region
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {![$region intersects $box]} {
        continue
      }
      set holder $net
      if {$window ne "" && [$window intersects $box]} {
        set holder $owner
      }
      if {![info exists swires($holder)]} {
        set swires($holder) [odb::dbSWire_create $holder ROUTED]
      }
      set swire $swires($holder)
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [shape_via $shape] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}
# A branched net's wires at its driver's pin are held as the branch's own, so
# that the router can reach the pin through them.
set held 0
set pin_margin [expr {round($PIN_WINDOW * $dbu)}]
foreach {branch net} $branch_nets {
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set window [odb::Rect [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
        [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    }
  }
  hold_net $net $branch $window
  incr held
}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $route_nets} {
    continue
  }
  hold_net $net
  incr held
}
puts "eco: $held nets held"

# clear the old wires of the nets routed again
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# route the changed nets below Metal4
puts "eco: routing [llength $route_nets] nets on $ECO_BOTTOM_LAYER to $ECO_TOP_LAYER"
set_routing_layers -signal $ECO_BOTTOM_LAYER-$ECO_TOP_LAYER
global_route -verbose
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $ECO_BOTTOM_LAYER \
  -top_routing_layer $ECO_TOP_LAYER -verbose 1

# drop the held wires, which the splice takes from the start layout
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# the nets for the splice: new, routed again, and each branch with its net
set manifest [open $results/eco_nets.txt w]
foreach net [dict values $new_nets] {
  puts $manifest "new [$net getName]"
}
foreach net $rerouted {
  puts $manifest "rerouted [$net getName]"
}
foreach {branch net} $branch_nets {
  puts $manifest "branch [$branch getName] [$net getName]"
}
close $manifest
write_def $results/eco_scratch.def
puts "eco: scratch layout in $results/eco_scratch.def"
