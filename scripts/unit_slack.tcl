# Setup slack of the tightest units at the slow corner

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl

foreach name {DB STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "unit_slack: FAIL set $name"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts "unit_slack: FAIL no database at $::env(DB)"
  exit 1
}

# read the stage with the slow corner's Liberty
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC_FUNC)
set_layout_rules

# Time on the stage's own estimate, with the tree's clocks once it is built.
switch $::env(STAGE) {
  place {
    estimate_parasitics -placement
  }
  groute {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    puts "unit_slack: FAIL STAGE must be place or groute, not $::env(STAGE)"
    exit 1
  }
}

# report the worst path into each unit's registers
set units {
  "forward column pass" u_fdct.u_column_pass.*
  "forward row pass" u_fdct.u_row_pass.*
  "divider stages" u_gain_lanes.*u_divider.*
  "gain lanes" u_gain_lanes.*
  "inverse transform" u_idct.*
  "design" *
}
foreach {unit pattern} $units {
  set pins [get_pins -quiet $pattern/D]
  if {[llength $pins] == 0} {
    puts "unit_slack: FAIL no register matches $pattern"
    exit 1
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "unit_slack: FAIL no timed path into $pattern"
    exit 1
  }
  puts [format "unit_slack: %-20s %4d registers, worst setup slack %7.3f ns, from %s" $unit [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
