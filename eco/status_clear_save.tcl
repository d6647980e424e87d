# Status clear: spliced layout

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl
set results $::env(ECO_RESULTS)

# load the spliced layout with both corners
read_both_corners
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $results/11_eco_spliced.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layout_rules 0

# every net connected, every cell where it was
check_placement
check_wiring

# the antenna rules on every net, the changed ones among them
set antennas [check_antennas -report_file $results/11_eco_antenna.rpt]
puts "eco: $antennas nets over the antenna ratio"

# save the changed layout
write_db $results/11_eco.odb
write_def $results/11_eco.def
write_verilog $results/11_eco.v

# Check the router's rules over every changed net. Only the nets of the change
# are read from the list, so the box holds all that the change drew.
set block [ord::get_db_block]
set box ""
set names [open $results/eco_nets.txt]
foreach line [split [read $names] \n] {
  if {[llength $line] == 0} {
    continue
  }
  set net [$block findNet [lindex $line end]]
  if {$net eq "NULL"} {
    puts "eco: FAIL no net [lindex $line end] in the spliced layout"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {$box eq ""} {
      set box [odb::Rect [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      $box merge $pin
    }
  }
}
close $names
set dbu [$block getDbUnitsPerMicron]
set drc_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
drt::check_drc -output_file $results/11_eco_drc.rpt -box $drc_box
set markers [llength [regexp -all -inline {violation type} [read [open $results/11_eco_drc.rpt]]]]
puts "eco: $markers router rule violations in [format {%.1f %.1f %.1f %.1f} {*}$drc_box] um"

# Time on extracted wires, with the technology LEF's via resistances that
# set_layout_rules gave.
set_extraction_rules_file $EXTRACTION_RULES
extract_parasitics -for_timing

# the changed paths at both corners
set spares [get_cells ${SPARE_PREFIX}*]
set used [list]
foreach cell $spares {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {![string match ${SPARE_PREFIX}*_tie_* [get_full_name $net]]} {
      lappend used $cell
      break
    }
  }
}
puts "eco: [llength $used] spare cells in use"
report_checks -path_delay max -corner slow -through $used -format full_clock_expanded -digits 3 -fields {cap slew fanout}
report_checks -path_delay min -corner fast -through $used -format full_clock_expanded -digits 3 -fields {cap slew fanout}
foreach {corner kind} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $used] 0]
  puts [format "eco: changed paths, %s at %s, slack %.3f ns" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
    [get_property $path slack]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: layout saved in $results/11_eco.odb"
