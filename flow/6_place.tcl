# Placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
set results $::env(RESULTS_DIR)

read_db $results/5_pdn.odb
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
set_layout_rules

# spread the cells
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# add the spare-cell clusters, which legalization then takes in
puts "place: spare cells"
source [file dirname [info script]]/spare_cells.tcl

# buffer the ports and repair slew, capacitance and fanout
puts "place: design repair"
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# repair setup at the slow corner
puts "place: timing repair"
estimate_parasitics -placement
repair_timing -setup -repair_tns $TNS_END_PERCENT
detailed_placement
check_placement

# report area and slow-corner timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3

write_db $results/6_place.odb
write_def $results/6_place.def
write_verilog $results/6_place.v

# route globally for the congestion report only
puts "place: global route for congestion"
global_route -congestion_report_file $results/6_place_congestion.rpt -allow_congestion -verbose
