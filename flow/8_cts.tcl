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
