# Detailed route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set results $::env(RESULTS_DIR)

read_both_corners
read_db $results/9_groute.odb
read_guides $results/9_groute.guide
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layout_rules 0

# fill the rows before routing, so the router sees every cell
puts "route: fill cells"
filler_placement $FILL_CELLS
global_connect
check_placement

# route on the tracks
puts "route: detailed route"
detailed_route -output_drc $results/10_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_wiring

# save the layout before extraction
write_db $results/10_route.odb
write_def $results/10_route.def
write_verilog $results/10_route.v

# time on extracted wires
set_extraction_rules_file $EXTRACTION_RULES
extract_parasitics -for_timing
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
stage_figures route
