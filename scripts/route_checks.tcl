# Route checks

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl
set report [open $::env(REPORT) w]

# read the routed design at the slow corner in functional mode
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layout_rules 0
set block [ord::get_db_block]

# count signal nets with pins but no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}
puts $report "unrouted_nets $unrouted"

# check the SRAMs: placed, fixed in place, inside the core and apart
set die [$block getDieArea]
set illegal 0
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$inst getOrient] ni {R0 MX}} {
    incr illegal
    puts "illegal macro [$inst getName]"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      incr illegal
      puts "overlapping macros [$inst getName] [$other getName]"
    }
  }
}
puts $report "illegal_macros $illegal"

# count supply pins off their nets
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr unconnected
    puts "supply $net: $message"
  }
}
puts $report "unconnected_supply $unconnected"

# count nets over the antenna ratios
set antennas [check_antennas]
puts $report "antenna_nets $antennas"

# list unconstrained endpoints and unclocked registers
check_setup -verbose > $::env(SETUP_REPORT)

# list inputs that drive nothing, which no path can start from
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    puts $report "unloaded_input [$bterm getName]"
  }
}

close $report
puts "checks: wrote $::env(REPORT)"
