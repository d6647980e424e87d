# Clock trees

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set results $::env(RESULTS_DIR)

# read the design at both corners
read_both_corners
read_db $::env(CTS_INPUT)
read_sdc $::env(SDC_FUNC)
set_layout_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the clock pin of an instance on the timer's side
proc clock_pin {inst pin} {
  set name [string map {\\ {}} "[$inst getName]/$pin"]
  foreach candidate [get_pins -of_objects [get_nets [[[$inst findITerm $pin] getNet] getName]]] {
    if {[string map {\\ {}} [get_full_name $candidate]] eq $name} {
      return $candidate
    }
  }
  error "pin $name not found"
}

# hang each SRAM clock and its read bank's gate on one buffer
# The read flops are those whose D pins load the SRAM's A_DOUT, and the gate
# is the driver of their clock net. Sharing the last buffer keeps the skew
# between the SRAM and its read flops out of the tight read path.
set sram_buffers {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $SRAM_MASTER} {
    continue
  }
  set gates {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop_clock [[$load getInst] findITerm CLK]
      if {$load eq $iterm || $flop_clock eq "NULL"} {
        continue
      }
      foreach driver [[$flop_clock getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict set gates [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
  if {[dict size $gates] != 1} {
    error "[$sram getName] has [dict size $gates] read gates"
  }
  set gate [lindex [dict values $gates] 0]
  set sram_pin [$sram findITerm A_CLK]
  set gate_pin [$gate findITerm CLK]
  set x [expr {([lindex [$sram_pin getAvgXY] 1] + [lindex [$gate_pin getAvgXY] 1]) / 2.0 / $dbu}]
  set y [expr {([lindex [$sram_pin getAvgXY] 2] + [lindex [$gate_pin getAvgXY] 2]) / 2.0 / $dbu}]
  regexp {u_(lb|ps|rb)([0-9])} [$sram getName] -> group index
  set name ${group}${index}_clock
  insert_buffer -buffer_cell $SRAM_CLOCK_BUFFER -location [list $x $y] -buffer_name $name -net_name $name \
    -load_pins [list [clock_pin $sram A_CLK] [clock_pin $gate CLK]]
  lappend sram_buffers $name
  puts [format "cts: %s drives %s and %s from (%.1f %.1f)" $name [$sram getName] [$gate getName] $x $y]
}
detailed_placement

# Build both trees at the slow corner. Leaf clusters may span up to
# CTS_CLUSTER_SPAN, which keeps the always-clocked part of the tree ahead of
# the clock gates small, and that part sets the idle power. The tool's own
# options come from the file that TREE_OPTIONS names.
puts "cts: building the trees"
set tree_options {}
if {[info exists ::env(TREE_OPTIONS)]} {
  source $::env(TREE_OPTIONS)
}
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_SPAN \
  -apply_ndr none {*}$tree_options
report_clock_skew -digits 3

# take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# repair slew, setup and hold
puts "cts: timing repair"
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $TNS_END_PERCENT
repair_hold_with_scan
detailed_placement
check_placement

# report the tree and the slack
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
stage_figures cts

write_db $results/8_cts.odb
write_def $results/8_cts.def
