# Divider stage paths at the slow corner

source flow/settings.tcl

foreach name {LAYOUT SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "divider_paths: FAIL set $name to an existing file"
    exit 1
  }
}

# Read the routed layout with its extracted wires
read_liberty [lindex $SLOW_LIB_FILES 0]
read_liberty [lindex $SLOW_LIB_FILES 1]
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/sliven_wts_func.sdc
set_propagated_clock [all_clocks]

# Group lane 0's remainder registers by step
set steps [dict create]
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^u_gain_lanes\.g_lane\[0\]\.u_lane\.u_divider\.g_step\[(\d+)\]\.remainder} $name -> step]} {
    dict lappend steps $step $cell
  }
}

# Report the worst path into each step's remainder from the step before
for {set step 1} {$step < 11} {incr step} {
  set previous [expr {$step - 1}]
  if {![dict exists $steps $previous] || ![dict exists $steps $step]} {
    puts "divider_paths: FAIL no remainder registers of step $step"
    exit 1
  }
  set from [dict get $steps $previous]
  set to [dict get $steps $step]
  with_output_to_variable text [list report_checks -from $from -to $to -path_delay max -format end -digits 3]
  if {![regexp -line {^\S+\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $text -> required arrival slack]} {
    puts "divider_paths: FAIL no path into step $step"
    exit 1
  }
  puts [format "STEP %d required %.3f arrival %.3f slack %.3f" $step $required $arrival $slack]
  if {$step == 5} {
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
  }
}
