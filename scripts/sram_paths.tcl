# SRAM read and clock-gate enable paths

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner slow_1p08V_125C

# slow corner views, with the flow's LEF views, whose via rules the layout's grid uses
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib

# Read a placed DEF with wires estimated from placement, else the netlist with no wires.
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
  puts "paths: placed design $::env(DEF)"
} else {
  set netlist build/synth/sliven_wts.v
  if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
  }
  read_verilog $netlist
  link_design sliven_wts
  puts "paths: netlist $netlist"
}

# Take port budgets from the built tree once there is one, as the flow does after the tree.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/sliven_wts_func.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
# Routed wires come from their extracted parasitics, placed ones from an estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "paths: parasitics from $::env(SPEF)"
} elseif {[info exists ::env(DEF)]} {
  set_layout_rules 0
  estimate_parasitics -placement
  puts "paths: parasitics estimated from placement"
}

# worst read path of each SRAM
set memories [get_cells -filter "ref_name == $sram" *]
puts [format "paths: %d SRAMs, worst setup path from A_DOUT" [llength $memories]]
set summary {}
foreach memory [lsort [lmap cell $memories {get_full_name $cell}]] {
  set outputs [get_pins $memory/A_DOUT*]
  set path [lindex [find_timing_paths -through $outputs -path_delay max] 0]
  if {$path eq ""} {
    lappend summary [format "%-40s %10s  %s" $memory "untimed" ""]
    continue
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend summary [format "%-40s %10.3f  %s" $memory [get_property $path slack] $endpoint]
  report_checks -through $outputs -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# worst enable path of the clock gates
set enables {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  lappend enables [get_pins [get_full_name $gate]/GATE]
}
puts [format "paths: %d clock gates, worst setup path to GATE" [llength $enables]]
report_checks -to $enables -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
set path [lindex [find_timing_paths -to $enables -path_delay max] 0]
lappend summary [format "%-40s %10.3f  %s" "clock-gate enable" [get_property $path slack] [get_full_name [get_property $path endpoint]]]

# summary
puts [format "%-40s %10s  %s" "path" "slack (ns)" "endpoint"]
foreach line $summary {
  puts $line
}
