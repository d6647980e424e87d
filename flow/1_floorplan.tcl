# Floorplan

source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS_DIR)

# read the netlist
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME

# sum cell and SRAM area, every flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $SCAN_TWINS [$master getName]]} {
    set master [$db findMaster [dict get $SCAN_TWINS [$master getName]]]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set total_area [expr {$cell_area + $macro_area}]
puts [format "floorplan: %d instances, %d flops, cells %.0f um2, SRAMs %.0f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]

# take the reserved outline, with the core on whole sites and rows
set site [[$db findLib [file rootname [file tail $SC_LEF]]] findSite $PLACE_SITE]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {floor(($DIE_WIDTH - 2.0 * $CORE_MARGIN_X) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($DIE_HEIGHT - 2.0 * $CORE_MARGIN_Y) / $row_height + 1e-6) * $row_height}]
if {abs($core_width + 2.0 * $CORE_MARGIN_X - $DIE_WIDTH) > 1e-3 || abs($core_height + 2.0 * $CORE_MARGIN_Y - $DIE_HEIGHT) > 1e-3} {
  error "the outline less its margins is not a whole number of sites and rows"
}
set die_width $DIE_WIDTH
set die_height $DIE_HEIGHT
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y \
    [expr {$CORE_MARGIN_X + $core_width}] [expr {$CORE_MARGIN_Y + $core_height}]]

# lay tracks on the cell grid
foreach layer $TRACK_LAYERS {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# check that two SRAMs side by side leave the west column
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set sram [$db findMaster $SRAM_MASTER]
set west_column [expr {$core_width - 2.0 * [$sram getWidth] / $dbu}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f" \
  $die_width $die_height $core_width $core_height [expr {$die_height / $die_width}]]
set utilization [expr {100.0 * $total_area / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.2f %% against a target of %.1f %%, west column %.1f um" \
  $utilization $UTILIZATION_TARGET $west_column]
if {$west_column < $WEST_COLUMN_MIN} {
  error [format "west column of %.1f um is below %d um" $west_column $WEST_COLUMN_MIN]
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
