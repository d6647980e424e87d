# Hand-off views

source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# load one corner only, so the timing model holds its own delays
if {$corner eq "slow"} {
  set libs $SLOW_LIB_FILES
} else {
  set libs $FAST_LIB_FILES
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl

# extract the routed wires
set_extraction_rules_file $EXTRACTION_RULES
extract_parasitics -for_timing
write_spef $views/${DESIGN_NAME}_$corner.spef

# write the timing model of this corner
write_timing_model -library_name ${DESIGN_NAME}_$corner $views/${DESIGN_NAME}_$corner.lib
puts "views: $corner timing model and parasitics written"

# write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
  write_verilog $views/$DESIGN_NAME.v
  puts "views: abstract and netlist written"
}
