# Global route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
set results $::env(RESULTS_DIR)

define_corners slow fast
foreach lib $SLOW_LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
  read_liberty -corner fast $lib
}
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route every net on the gcell grid, stopping on overflow
puts "groute: global route"
global_route -congestion_report_file $results/9_groute_congestion.rpt -verbose

# repair setup and hold on the routed estimate
puts "groute: timing repair"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns $TNS_END_PERCENT
# Free the shift controls for hold repair, so that it also sees each flop's
# path to the next on its chain and from the chain inputs, which shift mode
# times at the same edges.
unset_case_analysis [get_ports $SCAN_SHIFT_PORTS]
read_sdc $SCAN_REPAIR_SDC
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
set_case_analysis 0 [get_ports $SCAN_SHIFT_PORTS]
detailed_placement
global_route -end_incremental -congestion_report_file $results/9_groute_congestion.rpt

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
