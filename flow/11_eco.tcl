# Capacitance ECO on the routed layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set results $::env(RESULTS_DIR)

read_both_corners
read_db $results/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layout_rules 0
set block [ord::get_db_block]

# List the output pins over their capacitance limit on extracted wires
# Sign-off takes the slow corner's wires at ECO_CAP_SCALE times the nominal
# extraction, and the estimates of the earlier stages miss the detours of
# nets into the closed channels, so only the routed wires tell these pins.
proc capacitance_violators {spef} {
  global EXTRACTION_RULES ECO_CAP_SCALE
  set_extraction_rules_file $EXTRACTION_RULES
  extract_parasitics -for_timing
  write_spef $spef.nominal
  write_scaled_spef $spef.nominal $spef $ECO_CAP_SCALE
  read_spef $spef
  with_output_to_variable report {report_check_types -max_capacitance -violators -digits 4}
  set pins {}
  foreach line [split $report \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
      puts "eco: over its limit at [format %.2f $ECO_CAP_SCALE] times the nominal wires: $line"
    }
  }

  # keep the worst capacitance slack, met or not, for the list of open items
  with_output_to_variable report {report_check_types -max_capacitance -digits 4}
  set ::capacitance_worst ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit load slack]} {
      set ::capacitance_worst $slack
      break
    }
  }
  if {$::capacitance_worst eq ""} {
    error "no worst capacitance slack in the report:\n$report"
  }
  return $pins
}

# find the next stronger cell of the same function that the flow may use
proc stronger_cell {master} {
  global DONT_USE_CELLS
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size] || [string match sg13g2_dlygate* $master]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${family}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || [lsearch -exact $DONT_USE_CELLS $name] >= 0} {
      continue
    }
    if {$other > $size && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# find the timer's pins of the loads on a driver's net
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
      if {[string map {\\ {}} [get_full_name $candidate]] eq $name} {
        lappend pins $candidate
      }
    }
  }
  return $pins
}

set pins [capacitance_violators $results/11_eco_before.spef]
puts "eco: [llength $pins] output pins over their capacitance limit"
if {![llength $pins]} {
  file copy -force $results/10_route_drc.rpt $results/11_eco_drc.rpt
}

# Rerouting moves wires, so a round can leave new pins over their limit; a
# few rounds are allowed before the stage stops. The stage's self-test sets
# none, to judge the pins as routed.
if {[info exists ::env(ECO_ROUNDS)]} {
  set ECO_ROUNDS $::env(ECO_ROUNDS)
}
set buffers 0
for {set round 1} {$round <= $ECO_ROUNDS && [llength $pins]} {incr round} {
  # Give each driver the next drive strength, then legalize. The wires of
  # every net on a resized or moved cell are taken up and routed again.
  puts "eco: round $round"
  remove_fillers
  global_route -start_incremental
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set resized {}
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pins {
    set name [file dirname [string map {\\ {}} $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set master [[$inst getMaster] getName]
    set cell [stronger_cell $master]
    if {$cell ne ""} {
      replace_cell $name $cell
      lappend resized $inst
      puts "eco: $name from $master to $cell"
      continue
    }

    # A driver with no stronger size, such as an SRAM output or a delay cell,
    # gets a buffer beside it that takes over the net's loads.
    set output [$inst findITerm [file tail [string map {\\ {}} $pin]]]
    set net [$output getNet]
    lassign [$output getAvgXY] found x y
    set buffer eco_buffer_[incr buffers]
    insert_buffer -buffer_cell $ECO_BUFFER_CELL -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name eco_net_$buffers -load_pins [load_pins $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    lappend resized $buffer
    puts "eco: $name ($master) drives its net through [$buffer getName]"
  }
  detailed_placement
  check_placement
  set moved {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [dict exists $places [$inst getName]]
        && [dict get $places [$inst getName]] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  set touched [concat $resized $moved]
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $resized] cells resized or added, [llength $moved] others moved, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/11_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  filler_placement $FILL_CELLS
  global_connect
  check_placement
  check_wiring

  set pins [capacitance_violators $results/11_eco_after.spef]
}

# Stop if a pin is still over its limit, unless its row in the list of open
# items holds a worst slack and a count of pins that are no better. The route
# check judges the same figures again.
set count [llength $pins]
set figures [open $results/11_eco_capacitance.rpt w]
puts $figures "capacitance_worst $::capacitance_worst"
puts $figures "capacitance_count $count"
close $figures
set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "tb/pending"}]
if {[catch {exec python3 [file dirname [info script]]/../scripts/pending.py --pending $pending --key eco/capacitance \
      --worst $::capacitance_worst --count $count --unit pF} verdict]} {
  puts "eco: $verdict"
  error "$count output pins still over their capacitance limit after [expr {$round - 1}] rounds"
}
puts "eco: $verdict"

# save the layout
write_db $results/11_eco.odb
write_def $results/11_eco.def
write_verilog $results/11_eco.v

# time on extracted wires
set_extraction_rules_file $EXTRACTION_RULES
extract_parasitics -for_timing
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
stage_figures eco
