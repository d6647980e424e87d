# Route timing at one corner and mode

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/reports.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# read the routed design with this corner's Liberty and wires alone
switch $corner {
  slow {set libs $SLOW_LIB_FILES}
  fast {set libs $FAST_LIB_FILES}
  default {error "CORNER is slow or fast, not $corner"}
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/sliven_wts_$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# worst slack and failing endpoints of each check
set report [open $::env(REPORT) w]
foreach {kind check} {setup max hold min} {
  lassign [corner_slack $corner $check] worst total count
  puts $report "${kind}_worst_${corner}_$mode $worst"
  puts $report "${kind}_count_${corner}_$mode $count"
  puts [format "route: %s %s %s worst %.3f ns, total %.3f ns on %d endpoints" $mode $corner $kind $worst $total $count]
}
close $report

# report the worst path of each group, then every failing endpoint
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3
  report_checks -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end -digits 3
}
