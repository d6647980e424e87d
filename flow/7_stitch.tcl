# Scan chain stitching

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
set results $::env(RESULTS_DIR)

read_db $results/6_place.odb
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
set_layout_rules 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# record functional slack before the chains load the flop outputs
estimate_parasitics -placement
set slack_before [sta::worst_slack -max]

# output pin and its net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# driving cell of a net, or NULL for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {net} {
  global clock_of_net
  set key [$net getId]
  if {[info exists clock_of_net($key)]} {
    return $clock_of_net($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [net_driver $net]
  if {$port eq "" && $driver ne "NULL"} {
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set port [clock_port [$iterm getNet]]
        break
      }
    }
  }
  set clock_of_net($key) $port
  return $port
}

# Sort the flops by the clock port behind their clock pin. Spare flops stay
# off the chains with their inputs tied, until a metal change takes them up.
set domains {clk ring_clk}
set domain_flops [dict create clk {} ring_clk {}]
set flop_domain [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match $SPARE_PREFIX* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $domains} {
    error "scan: [$inst getName] is clocked from '$port', not from clk or ring_clk"
  }
  dict lappend domain_flops $port $inst
  dict set flop_domain $inst $port
}
foreach domain $domains {
  puts "scan: [llength [dict get $domain_flops $domain]] flops on $domain"
}
puts "scan: $spare_flops spare flops left off the chains"

# Spread each domain's mark from its flop outputs through the logic to the next
# flops. A flop whose data input carries the other domain's mark receives a
# crossing, so it must not drive a scan output.
set worklist {}
foreach {inst domain} $flop_domain {
  set net [[$inst findITerm Q] getNet]
  set bit [expr {1 << [lsearch $domains $domain]}]
  set marks([$net getId]) [expr {[info exists marks([$net getId])] ? $marks([$net getId]) | $bit : $bit}]
  lappend worklist $net
}
while {[llength $worklist] > 0} {
  set next {}
  foreach net $worklist {
    set mark $marks([$net getId])
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      set key [$out getId]
      set old [expr {[info exists marks($key)] ? $marks($key) : 0}]
      if {($old | $mark) != $old} {
        set marks($key) [expr {$old | $mark}]
        lappend next $out
      }
    }
  }
  set worklist $next
}

# Trace a net back through buffers and inverters to the cell or port that drives it.
proc net_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
}

# list the flops that must not end a chain
set receivers [dict create]
foreach {inst domain} $flop_domain {
  set own [expr {1 << [lsearch $domains $domain]}]
  set data [[$inst findITerm D] getNet]
  set mark [expr {[info exists marks([$data getId])] ? $marks([$data getId]) : 0}]
  if {$mark & ~$own} {
    dict set receivers $inst crossing
  }
}

# The first stage of a reset synchronizer loads a constant and is cleared
# straight from its reset pin, so it receives the asynchronous release.
foreach {inst domain} $flop_domain {
  set reset_source [net_source [[$inst findITerm RESET_B] getNet]]
  set data_source [net_source [[$inst findITerm D] getNet]]
  if {$reset_source eq "port" && [string match sg13g2_tie* $data_source]} {
    dict set receivers $inst reset
  }
}
set synchronizers {}
foreach {inst kind} $receivers {
  if {[string match *first_stage* [$inst getName]]} {
    lappend synchronizers [$inst getName]
  }
}
puts "scan: [dict size $receivers] flops receive a crossing or a reset release, [llength $synchronizers] of them synchronizer first stages"
foreach name [lsort $synchronizers] {
  puts "scan:   $name"
}

# Find the scan pins' centre, from which the chains fan out.
# The ring flops take the last two chains, so that no chain is much longer than
# the core's and none crosses between the clocks.
set chain_count 16
set ring_chains {14 15}
set pin_x 0.0
set pin_y 0.0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr pin_count
  }
}
set origin_x [expr {$pin_x / $pin_count}]
set origin_y [expr {$pin_y / $pin_count}]
puts [format "scan: chains start and end near the scan pins at (%.0f, %.0f) um" $origin_x $origin_y]

# flop centre, distance and angle seen from the scan pins
proc polar {inst} {
  global origin_x origin_y dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set dx [expr {$x - $origin_x}]
  set dy [expr {$y - $origin_y}]
  return [list $inst $x $y [expr {hypot($dx, $dy)}] [expr {atan2($dy, $dx)}]]
}

# Order one leg in rings of equal width around the pins, walking every other
# ring backwards, so that each step goes to a close neighbour.
set ring_width 20.0
proc serpentine {points outward} {
  global ring_width
  set rings [dict create]
  foreach point $points {
    dict lappend rings [expr {int([lindex $point 3] / $ring_width)}] $point
  }
  set order {}
  set keys [lsort -integer [dict keys $rings]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set backwards 0
  foreach key $keys {
    set ring [lsort -real -index 4 [dict get $rings $key]]
    if {$backwards} {
      set ring [lreverse $ring]
    }
    lappend order {*}$ring
    set backwards [expr {!$backwards}]
  }
  return $order
}

# A chain goes out along the wider-angle half of its flops and comes back
# along the other, so that both of its ends lie next to the scan pins.
proc chain_order {points} {
  set points [lsort -real -index 4 $points]
  set half [expr {[llength $points] / 2}]
  set back [lrange $points 0 [expr {$half - 1}]]
  set out [lrange $points $half end]
  return [concat [serpentine $out 1] [serpentine $back 0]]
}

# Cut each domain's flops into sectors of equal count, east to north.
proc sectors {insts first_chain count} {
  global chains
  set points {}
  foreach inst $insts {
    lappend points [polar $inst]
  }
  set points [lsort -real -index 4 $points]
  set total [llength $points]
  for {set sector 0} {$sector < $count} {incr sector} {
    set first [expr {$sector * $total / $count}]
    set last [expr {($sector + 1) * $total / $count - 1}]
    dict set chains [expr {$first_chain + $sector}] [chain_order [lrange $points $first $last]]
  }
}
set chains [dict create]
set core_chains [expr {$chain_count - [llength $ring_chains]}]
sectors [dict get $domain_flops clk] 0 $core_chains
sectors [dict get $domain_flops ring_clk] [lindex $ring_chains 0] [llength $ring_chains]

# Move a crossing receiver off the end of its chain to the start.
dict for {chain points} $chains {
  set moves 0
  while {[dict exists $receivers [lindex $points end 0]] && $moves < [llength $points]} {
    set points [linsert [lrange $points 0 end-1] 0 [lindex $points end]]
    incr moves
  }
  if {[dict exists $receivers [lindex $points end 0]]} {
    error "scan: chain $chain holds only crossing receivers"
  }
  if {$moves > 0} {
    puts "scan: chain $chain: $moves crossing receivers moved from the end to the start"
  }
  dict set chains $chain $points
}

# connect a pin to a net, dropping its old net
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Remove the cells left driving nothing, back to a net that still has loads.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  set driver [net_driver $net]
  set inputs {}
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [remove_dead $input]
  }
  return $removed
}

# stitch each chain from scan_in to scan_out
set chain_file [open $results/7_stitch.chains w]
puts $chain_file "# chain order instance"
set removed 0
dict for {chain points} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0.0
  set last_x $origin_x
  set last_y $origin_y
  set order 0
  foreach point $points {
    lassign $point inst x y
    reconnect [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $chain_file "$chain $order [string map {\\\[ \[ \\\] \]} [$inst getName]]"
    incr order
  }
  set length [expr {$length + abs($origin_x - $last_x) + abs($origin_y - $last_y)}]

  # The port keeps its output buffer, whose input moves from the tie-off to the last flop.
  set port_buffer [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  reconnect $buffer_input $previous
  incr removed [remove_dead $tie_net]

  set domain [dict get $flop_domain [lindex $points 0 0]]
  puts [format "scan: chain %2d on %-8s %5d flops, %6.0f um of chain wire" $chain $domain [llength $points] $length]
}
close $chain_file
puts "scan: $removed cells of the scan_out tie-off removed"

# Give each chain input a buffer beside its pin, as placement gave the other
# inputs, so that no port meets a flop directly.
set input_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm $buffered
    }
  }
  set buffer [odb::dbInst_create $block $input_buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 10 * $dbu}]
  $buffer setPlacementStatus PLACED
}
puts "scan: $chain_count chain inputs buffered"

# walk the scan_en net through its buffers and inverters to the scan enable pins
proc enable_tree {net level} {
  global tree_sinks tree_depth tree_fanout tree_cells
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend tree_cells $inst
      enable_tree [output_net $inst] [expr {$level + 1}]
    } else {
      if {[[$iterm getMTerm] getName] ne "SCE"} {
        error "scan: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], not a scan enable"
      }
      lappend tree_sinks $iterm
      set tree_depth [expr {max($tree_depth, $level)}]
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}
proc measure_enable_tree {} {
  global tree_sinks tree_depth tree_fanout tree_cells block SCAN_ENABLE_PORT
  set tree_sinks {}
  set tree_depth 0
  set tree_fanout 0
  set tree_cells {}
  enable_tree [[$block findBTerm $SCAN_ENABLE_PORT] getNet] 0
  return "[llength $tree_sinks] pins through [llength $tree_cells] buffers and inverters, $tree_depth levels, fanout at most $tree_fanout"
}
puts "scan: scan_en from placement repair reaches [measure_enable_tree]"

# Take out the chain of inverters and buffers that repair left on scan_en,
# which runs 20 levels deep, and hang every pin on the port for a new tree.
set enable_port_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
foreach inst $tree_cells {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $tree_sinks {
  reconnect $iterm $enable_port_net
}

# Cut points into groups of at most eight by halving the longer side, each cut
# on a multiple of eight, so that only one group a level is short.
set tree_fanout_limit 8
proc location_groups {points} {
  global tree_fanout_limit
  if {[llength $points] <= $tree_fanout_limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {([llength $points] + $tree_fanout_limit - 1) / $tree_fanout_limit}]
  set cut [expr {$groups / 2 * $tree_fanout_limit}]
  return [concat [location_groups [lrange $points 0 [expr {$cut - 1}]]] [location_groups [lrange $points $cut end]]]
}

# Build the tree from the pins up, one buffer at the centre of each group.
set points {}
foreach iterm $tree_sinks {
  set box [[$iterm getInst] getBBox]
  lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set level 0
set buffers 0
while {1} {
  incr level
  set parents {}
  foreach group [location_groups $points] {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_enable_${level}_$buffers"]
    [$buffer findITerm X] connect $net
    foreach point $group {
      reconnect [lindex $point 0] $net
    }
    lappend parents [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set points $parents
  if {[llength $points] == 1} {
    break
  }

  # Drive the upper levels, whose wires span the die, with the larger buffer.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
}

# Put the root beside the pin, so that the port drives a short wire like every other input.
set root_input [lindex $points 0 0]
reconnect $root_input $enable_port_net
set pin_box [[$block findBTerm $SCAN_ENABLE_PORT] getBBox]
[$root_input getInst] setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 10 * $dbu}]
puts "scan: scan_en rebuilt with $buffers buffers in $level levels"

# Free the scan controls while the new long nets are buffered, because wires
# that the constraints hold constant get no load estimate.
puts "scan: design repair"
set scan_controls [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $scan_controls
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement
set_case_analysis 0 $scan_controls
puts "scan: scan_en after repair reaches [measure_enable_tree]"

# report functional timing with the chains in place
estimate_parasitics -placement
report_design_area
set slack_after [sta::worst_slack -max]
puts [format "scan: worst functional setup slack %.3f ns before stitching, %.3f ns after" $slack_before $slack_after]

write_db $results/7_stitch.odb
write_def $results/7_stitch.def
write_verilog $results/7_stitch.v
