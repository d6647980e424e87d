# Second late-write entry on the routed layout

source flow/settings.tcl
source flow/load.tcl
set start $::env(ECO_START)
set chains_in $::env(ECO_CHAINS)
set results $::env(ECO_RESULTS)
file mkdir $results

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

read_both_corners
read_db $start
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layout_rules 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find objects of release 1.0 by name and by what drives them

# The database keeps the netlist's escaped brackets in bus names.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# a register of the ring, whatever suffix synthesis gave it
proc register {name} {
  global block
  set found {}
  set prefix [escaped "u_ring.$name\$"]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named u_ring.$name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {point x y} {
  expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
}

proc q_net {name} {
  pin_net [register $name] Q
}

# The net that a port's input buffer drives, so that no new load sits on the port itself.
proc buffered_input {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [master_of [lindex $loads 0]]]} {
    fail "port $port does not drive one input buffer"
  }
  pin_net [lindex $loads 0] X
}

set buffer_valid [q_net buffer_valid]
set write_lost [q_net write_lost]
set captured [q_net captured]
set capture_load [q_net capture_load]
set ring_in_frame [buffered_input ring_in_frame]

# The release's capture enable is a NOR of buffer_valid and the inverse of address_byte.
set old_capture [pin_net [register capture_load] D]
set gate [driver $old_capture]
if {$gate eq "NULL" || [master_of $gate] ne "sg13g2_nor2_1"} {
  fail "capture_load is not driven by a two-input NOR"
}
set inputs [lmap pin {A B} {pin_net $gate $pin}]
if {[lsearch $inputs $buffer_valid] < 0} {
  fail "the NOR that drives capture_load does not read buffer_valid"
}
set not_address_byte [lindex $inputs [expr {1 - [lsearch $inputs $buffer_valid]}]]
puts "eco: address_byte, inverted, is net [$not_address_byte getName] at [master_of $gate] [$gate getName]"

# The release's write_lost update is an AND-OR of write_lost, the inverse of captured and write_close.
set old_lost [pin_net [register write_lost] D]
set gate [driver $old_lost]
if {$gate eq "NULL" || [master_of $gate] ne "sg13g2_a21o_1" || [pin_net $gate B1] ne $write_lost} {
  fail "write_lost is not held through the B1 input of an AND-OR"
}
set write_close ""
foreach pin {A1 A2} other {A2 A1} {
  set inverter [driver [pin_net $gate $pin]]
  if {$inverter ne "NULL" && [master_of $inverter] eq "sg13g2_inv_1" && [pin_net $inverter A] eq $captured} {
    set write_close [pin_net $gate $other]
  }
}
if {$write_close eq ""} {
  fail "the write_lost update has no inverted captured input"
}
puts "eco: write_close is net [$write_close getName] at [master_of $gate] [$gate getName]"

set old_valid [pin_net [register buffer_valid] D]

# Clear filler beside the ring decoder

# The rows of the decoder itself have no free run as wide as a scan flop (16.8 um) after the
# release's fill, so the box takes the rows just north of the late-write buffer, where 120 by
# 120 um hold room for about 99 flops. It lies inside the west column, clear of the pins.
set box_um {20 2300 140 2420}
lassign [lmap value $box_um {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1
set centre_x [expr {($box_x0 + $box_x1) / 2}]
set centre_y [expr {($box_y0 + $box_y1) / 2}]
puts "eco: box $box_um um"

set removed_filler {}
set filler_area 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [master_of $inst]]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $box_x0 && [$box xMax] <= $box_x1 && [$box yMin] >= $box_y0 && [$box yMax] <= $box_y1} {
    lappend removed_filler [$inst getName]
    set filler_area [expr {$filler_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    odb::dbInst_destroy $inst
  }
}
puts [format "eco: removed %d filler cells, %.1f um2" [llength $removed_filler] $filler_area]

# Start the routing session before the netlist changes, so that the router sees every touched net.
global_route -start_incremental

# New cells and nets

set added {}
proc add_cell {master name} {
  global db block added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell [escaped $name]]
  if {$inst eq "NULL"} {
    fail "could not create $name"
  }
  lappend added $inst
  return $inst
}

set new_nets {}
proc add_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block [escaped $name]]
  if {$net eq "NULL"} {
    fail "could not create net $name"
  }
  lappend new_nets $net
  return $net
}

# Connect pin and net pairs of one cell. A net of the release whose pins change is
# noted, so that its wires are routed again.
set touched [dict create]
proc wire {inst args} {
  global touched
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set touched [$old getName] $old
    }
    $iterm connect $net
    if {[$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}

# A cell and its output net take different names, since a netlist cannot give one name to both.
proc gate {master name args} {
  set inst [add_cell $master ${name}_cell]
  set output [add_net $name]
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {[$iterm getMTerm] getName} else continue
  }]
  wire $inst [lindex $pins 0] $output {*}$args
  return $output
}

# control flops, named as synthesis names them in the release 1.1 netlist
set second_load_flop [add_cell sg13g2_sdfrbpq_1 "u_ring.second_load\$_DFF_PP0_"]
set second_captured_flop [add_cell sg13g2_sdfrbpq_1 "u_ring.second_captured\$_DFF_PP0_"]
set second_valid_flop [add_cell sg13g2_sdfrbpq_1 "u_ring.second_valid\$_DFFE_PP0P_"]
set move_load_flop [add_cell sg13g2_sdfrbpq_1 "u_ring.move_load\$_DFF_PP0_"]
set control_flops [list $second_load_flop $second_captured_flop $second_valid_flop $move_load_flop]

foreach flop $control_flops name {second_load second_captured second_valid move_load} {
  wire $flop Q [add_net "u_ring.$name"]
}
set second_load [pin_net $second_load_flop Q]
set second_captured [pin_net $second_captured_flop Q]
set second_valid [pin_net $second_valid_flop Q]
set move_load [pin_net $move_load_flop Q]

# capture into the second entry while the head waits or takes a write from it
set head_idle [gate sg13g2_nor2_1 u_ring.head_idle A $buffer_valid B $move_load]
wire $second_load_flop D [gate sg13g2_nor3_1 u_ring.second_load_next A $not_address_byte B $second_valid C $head_idle]

# capture into the head only when the second entry is empty and not moving up
set second_idle [gate sg13g2_nor2_1 u_ring.second_idle A $second_valid B $move_load]
wire [register capture_load] D [gate sg13g2_and2_1 u_ring.capture_load_next A $old_capture B $second_idle]

# claim of the second entry, held while the frame lasts
set second_claim [gate sg13g2_or2_1 u_ring.second_claim A $second_load B $second_captured]
wire $second_captured_flop D [gate sg13g2_and2_1 u_ring.second_captured_next A $second_claim B $ring_in_frame]

# a write in the second entry closes, or one waits there
set second_closes [gate sg13g2_and2_1 u_ring.second_closes A $second_captured B $write_close]
set second_holds [gate sg13g2_or2_1 u_ring.second_holds A $second_valid B $second_closes]
wire $second_valid_flop D [gate sg13g2_nor2b_1 u_ring.second_valid_next A $move_load B_N $second_holds]

# a write that moves up waits in the head for its landing
set move_closed [gate sg13g2_and2_1 u_ring.move_closed A $move_load B $second_holds]
wire [register buffer_valid] D [gate sg13g2_or2_1 u_ring.buffer_valid_next A $old_valid B $move_closed]

# Move up when the head is free in the next clock. The release's buffer_valid update is
# freeze AND (commit OR buffer_valid), which is exactly a head that stays busy.
set second_empty [gate sg13g2_a21oi_1 u_ring.second_empty A1 $second_load A2 $ring_in_frame B1 $second_holds]
wire $move_load_flop D [gate sg13g2_nor3_1 u_ring.move_load_next A $second_empty B $move_load C $old_valid]

# a write is lost only when neither entry holds it
set not_second_claim [gate sg13g2_nand2b_1 u_ring.write_lost_kept A_N $write_lost B $second_captured]
wire [register write_lost] D [gate sg13g2_and2_1 u_ring.write_lost_next A $old_lost B $not_second_claim]

# Second entry: each flop takes the net that feeds the head flop of its bit, and the
# head takes the second entry through a multiplexer in front of its flop.
set entry_flops {}
foreach field {address data} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set head [register "buffer_${field}\[$bit\]"]
    set source [pin_net $head D]
    set flop [add_cell sg13g2_sdfrbpq_1 "u_ring.second_${field}\[$bit\]\$_DFF_P_"]
    set value [add_net "u_ring.second_${field}\[$bit\]"]
    wire $flop D $source Q $value
    lappend entry_flops $flop
    wire $head D [gate sg13g2_mux2_1 "u_ring.head_${field}_next\[$bit\]" A0 $source A1 $value S $move_load]
  }
}

# the head's clock gate also opens for a move
set head_gate [$block findInst u_ring.u_buffer_gate.u_cell]
wire $head_gate GATE [gate sg13g2_or2_1 u_ring.head_load A $capture_load B $move_load]

# Clocks

# The control flops get a leaf of their own beside the decoder's leaf, on the node that drives
# that leaf alone, so they see the decoder's clock. The new gate hangs on the node of the head
# entry's gate, so that the second entry's flops see about the head entry's clock.
set decoder_leaf [driver [pin_net [register capture_load] CLK]]
set leaf_node [pin_net $decoder_leaf A]
set gate_node [pin_net $head_gate CLK]
foreach node [list $leaf_node $gate_node] {
  if {[signal_loads $node] >= $CTS_CLUSTER_SIZE} {
    fail "ring tree node [$node getName] has no free slot"
  }
  puts "eco: ring tree node [$node getName] drives [signal_loads $node] and takes one more"
}
set leaf [add_cell [master_of $decoder_leaf] u_ring.second_clock_leaf]
set leaf_net [add_net u_ring.second_control_clock]
wire $leaf A $leaf_node X $leaf_net
foreach flop $control_flops {
  wire $flop CLK $leaf_net
}

# the second entry's gate and two leaves of eight under it
set entry_gate [add_cell sg13g2_slgcp_1 u_ring.u_second_gate.u_cell]
set entry_clock [add_net u_ring.second_clk]
wire $entry_gate CLK $gate_node GATE $second_load GCLK $entry_clock
foreach half {0 1} {
  set buffer [add_cell sg13g2_buf_8 "u_ring.second_clock_buffer\[$half\]"]
  set net [add_net "u_ring.second_clk\[$half\]"]
  wire $buffer A $entry_clock X $net
  foreach flop [lrange $entry_flops [expr {8 * $half}] [expr {8 * $half + 7}]] {
    wire $flop CLK $net
  }
}

# Resets

# The data flops have no reset, as in the head, so their clear pin is tied high.
set ties {}
foreach half {0 1} {
  set tie [add_cell sg13g2_tiehi "u_ring.second_tie_cell\[$half\]"]
  set net [add_net "u_ring.second_tie\[$half\]"]
  wire $tie L_HI $net
  foreach flop [lrange $entry_flops [expr {8 * $half}] [expr {8 * $half + 7}]] {
    wire $flop RESET_B $net
  }
}

# The control flops take the decoder's reset from the buffer above capture_load's own.
set reset_leaf [driver [pin_net [register capture_load] RESET_B]]
set reset_node [pin_net $reset_leaf A]
if {[signal_loads $reset_node] >= 8} {
  fail "reset node [$reset_node getName] has no free slot"
}
set reset_buffer [add_cell [master_of $reset_leaf] u_ring.second_reset_buffer]
set reset_net [add_net u_ring.second_reset]
wire $reset_buffer A $reset_node X $reset_net
foreach flop $control_flops {
  wire $flop RESET_B $reset_net
}

# Scan

# New scan-enable leaves of eight pins hang on the nodes of the level above capture_load's
# own leaf that have free slots, nearest the box first.
set enable_leaf [driver [pin_net [register capture_load] SCE]]
set enable_node [pin_net $enable_leaf A]
set level [regsub {_[0-9]+$} [[driver $enable_node] getName] {}]
set nodes {}
foreach inst [$block getInsts] {
  if {![regexp "^${level}_\\d+\$" [$inst getName]]} continue
  set net [pin_net $inst X]
  set free [expr {8 - [signal_loads $net]}]
  if {$free > 0} {
    lappend nodes [list [distance [centre $inst] $centre_x $centre_y] $net $free]
  }
}
set enable_pins [concat [lmap flop [concat $control_flops $entry_flops] {$flop findITerm SCE}] [$entry_gate findITerm SCE]]
set index 0
foreach node [lsort -integer -index 0 $nodes] {
  lassign $node far net free
  for {} {$free > 0 && 8 * $index < [llength $enable_pins]} {incr free -1} {
    set buffer [add_cell [master_of $enable_leaf] "u_ring.second_scan_enable_buffer\[$index\]"]
    set leaf_net [add_net "u_ring.second_scan_enable\[$index\]"]
    wire $buffer A $net X $leaf_net
    foreach iterm [lrange $enable_pins [expr {8 * $index}] [expr {8 * $index + 7}]] {
      $iterm connect $leaf_net
    }
    puts "eco: scan-enable leaf $index on [$net getName], [format %.0f [expr {double($far) / $dbu}]] um from the box"
    incr index
  }
}
if {8 * $index < [llength $enable_pins]} {
  fail "the scan-enable tree has too few free slots for [llength $enable_pins] pins"
}

# Put the new flops into the ring domain's chain after the chain flop nearest the box.
# They take the scan data that the next flop took, so a hold buffer on it still serves.
set ring_chain 15
set chain {}
set file [open $chains_in]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [llength $line] == 0} continue
  if {[llength $line] != 3} {
    fail "unparsed chain line: $line"
  }
  lassign $line number order name
  if {$number == $ring_chain} {
    lappend chain $name
  }
}
close $file
if {![llength $chain]} {
  fail "chain $ring_chain is not in $chains_in"
}

set best -1
for {set index 0} {$index < [llength $chain] - 1} {incr index} {
  set inst [$block findInst [lindex $chain $index]]
  if {$inst eq "NULL"} {
    fail "chain flop [lindex $chain $index] is not in the layout"
  }
  set far [distance [centre $inst] $centre_x $centre_y]
  if {$best < 0 || $far < $nearest} {
    set best $index
    set nearest $far
  }
}
set previous [lindex $chain $best]
set next_flop [$block findInst [lindex $chain [expr {$best + 1}]]]
set scan_data [pin_net $next_flop SCD]
puts "eco: chain $ring_chain gets the new flops between $previous and [$next_flop getName]"

set new_flops [concat $control_flops $entry_flops]
foreach flop $new_flops {
  wire $flop SCD $scan_data
  set scan_data [pin_net $flop Q]
}
wire $next_flop SCD $scan_data
set chain [linsert $chain [expr {$best + 1}] {*}[lmap flop $new_flops {$flop getName}]]

set file [open $results/eco.chains w]
puts $file "# chain order instance"
set source [open $chains_in]
foreach line [split [read $source] \n] {
  if {[string match #* $line] || [llength $line] != 3} continue
  if {[lindex $line 0] == $ring_chain} continue
  puts $file $line
}
close $source
set order 0
foreach name $chain {
  puts $file "$ring_chain $order $name"
  incr order
}
close $file
puts "eco: chain $ring_chain now holds [llength $chain] flops"

# Hold every touched net to the fanout limit of eight. Buffers take the loads beyond it, the
# change's own pins first, and the driver keeps the rest and the buffers.
set fanout_buffers 0
proc limit_fanout {net} {
  global added fanout_buffers
  set own {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getInst] in $added} {
      lappend own $iterm
    } else {
      lappend others $iterm
    }
  }
  set loads [concat $own $others]
  set count [llength $loads]
  if {$count <= 8} return
  set buffers [expr {($count - 8 + 6) / 7}]
  set moved [lrange $loads 0 [expr {$count - 8 + $buffers - 1}]]
  for {set index 0} {$index < $buffers} {incr index} {
    set buffer [add_cell sg13g2_buf_2 "u_ring.fanout_buffer\[$fanout_buffers\]"]
    set output [add_net "u_ring.fanout\[$fanout_buffers\]"]
    wire $buffer A $net X $output
    foreach iterm [lrange $moved [expr {8 * $index}] [expr {8 * $index + 7}]] {
      $iterm disconnect
      $iterm connect $output
    }
    incr fanout_buffers
  }
  puts "eco: [$net getName] had $count loads, $buffers buffers take [llength $moved] of them"
}

foreach net [concat [dict values $touched] $new_nets] {
  limit_fanout $net
}

# Placement

# Start each new cell at the mean of the release's pins that it joins, held inside the box.
proc start_point {inst} {
  global added box_x0 box_y0 box_x1 box_y1
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell in $added} continue
      lassign [centre $cell] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return [list [expr {($box_x0 + $box_x1) / 2}] [expr {($box_y0 + $box_y1) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  list [expr {min(max($x, $box_x0), $box_x1)}] [expr {min(max($y, $box_y0), $box_y1)}]
}

foreach inst $added {
  lassign [start_point $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set added_area 0.0
foreach inst $added {
  set cell [$inst getMaster]
  set added_area [expr {$added_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
puts [format "eco: %d new cells, %.1f um2, in %.1f um2 of removed filler" [llength $added] $added_area $filler_area]

# Hold every cell of the release still while the legalizer places the new ones, and
# check that they all land in the box.
proc legalize_new {} {
  global block added box_x0 box_y0 box_x1 box_y1
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $added} continue
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED"} {
      lappend held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  set outside 0
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $box_x0 || [$box xMax] > $box_x1 || [$box yMin] < $box_y0 || [$box yMax] > $box_y1} {
      puts "eco: [$inst getName] placed outside the box"
      incr outside
    }
  }
  if {$outside} {
    fail "$outside new cells lie outside the box"
  }
}
legalize_new

# Pad hold

# The data inputs of the new flops and of the rewired ones, and the scan inputs along the
# new stretch of chain, get a delay cell where hold falls short of the flow's margin.
set data_pins {}
foreach flop [concat $new_flops [lmap name {capture_load buffer_valid write_lost} {register $name}]] {
  lappend data_pins [$flop getName]/D
}
foreach field {address data} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend data_pins "[[register "buffer_${field}\[$bit\]"] getName]/D"
  }
}
set scan_pins [lmap flop [concat $new_flops $next_flop] {string cat [$flop getName] /SCD}]

proc pad_hold {pins} {
  global added HOLD_SLACK_MARGIN
  set padded 0
  foreach name $pins {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack >= $HOLD_SLACK_MARGIN} continue
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    lassign [centre $inst] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name u_ring.hold_pad_cell -net_name u_ring.hold_pad]
    lappend added [[ord::get_db_block] findInst [get_full_name $cell]]
    puts [format "eco: hold %.3f ns at %s, padded" $slack $name]
    incr padded
  }
  return $padded
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set padded [pad_hold $data_pins]
  unset_case_analysis [get_ports $SCAN_SHIFT_PORTS]
  read_sdc $SCAN_REPAIR_SDC
  incr padded [pad_hold $scan_pins]
  set_case_analysis 0 [get_ports $SCAN_SHIFT_PORTS]
  if {!$padded} break
  legalize_new
}
if {$padded} {
  fail "hold still short after three rounds of padding"
}

# refill the box and join the supplies
filler_placement -prefix ECO_FILLER_ $FILL_CELLS
global_connect
check_placement
set new_filler 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_filler
  }
}

# Routing

# Nets of the release whose pins changed are routed again from scratch.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets of the release rewired"
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set opens [check_wiring]
if {$opens} {
  fail "$opens wiring faults after routing"
}

# A netlist cannot give one name to a cell and a net.
foreach inst $added {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    fail "cell [$inst getName] has the name of a net"
  }
}

# cell list for the run record
set file [open $results/eco_cells.txt w]
puts $file "# added cells"
foreach inst $added {
  puts $file "added [$inst getName] [master_of $inst]"
}
foreach name $removed_filler {
  puts $file "removed_filler $name"
}
puts $file "new_filler $new_filler"
close $file

write_db $results/11_eco.odb
write_def $results/11_eco.def
write_verilog $results/11_eco.v
puts "eco: wrote $results/11_eco.odb"
