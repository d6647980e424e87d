# Global route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set results $::env(RESULTS_DIR)

read_both_corners
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layout_rules

# route every net on the gcell grid
# The router writes a congestion report only while overflow is left, so the
# report of each pass is taken apart to tell the two passes' results.
puts "groute: global route"
set report $results/9_groute_congestion.rpt
file delete -force $report $results/9_groute_congestion_first.rpt
global_route -congestion_report_file $report -verbose
if {[file exists $report]} {
  file rename $report $results/9_groute_congestion_first.rpt
}

# repair setup and hold on the routed estimate
puts "groute: timing repair"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns $TNS_END_PERCENT
repair_hold_with_scan
detailed_placement
global_route -end_incremental -congestion_report_file $report

# tell the overflow that detailed routing starts from
foreach {pass file} [list first $results/9_groute_congestion_first.rpt repaired $report] {
  if {![file exists $file]} {
    puts "groute: $pass pass ends with no overflow"
    continue
  }
  set text [read [set channel [open $file]]]
  close $channel
  set edges [regexp -all {congestion:\d+} $text]
  set tracks 0
  foreach {match amount} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $amount
  }
  puts "groute: $pass pass ends with $tracks tracks of overflow on $edges gcell edges, see $file"
}

# protect long nets with diodes
puts "groute: antenna repair"
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement
global_connect

# time on the routed estimate
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
stage_figures groute

write_db $results/9_groute.odb
write_guides $results/9_groute.guide
