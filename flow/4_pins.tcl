# Pin placement

source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# list the ports of a group in bus order, most significant bit first
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    if {$matches eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary -decreasing $matches]
  }
  return $names
}

# lower edge of an SRAM found by its wrapper name
proc sram_bottom {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*${unit}?u_macro" [$inst getName]]} {
      return [expr {double([[$inst getBBox] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
  error "SRAM $unit not found"
}

set ring_in [group_ports {ring_clk ring_rst_n ring_in_data* ring_in_frame}]
set pixel_in [group_ports {pix_in_tdata* pix_in_tvalid pix_in_tuser pix_in_tlast}]
set core_clock [group_ports {clk rst_n}]
set pixel_out [group_ports {pix_out_tdata* pix_out_tvalid pix_out_tuser pix_out_tlast}]
set ring_out [group_ports {ring_out_data* ring_out_frame}]
set scan [group_ports {scan_en scan_mode scan_in* scan_out*}]

# centre the pixel groups on the mouths of the line-buffer and reorder channels
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set spacing [expr {4.0 * $PIN_PITCH}]
set pixel_in_top [expr {[sram_bottom u_lb0] - $MACRO_CHANNEL / 2.0 + [llength $pixel_in] * $PIN_PITCH / 2.0}]
set ring_in_top [expr {$pixel_in_top + $spacing + [llength $ring_in] * $PIN_PITCH}]
set core_clock_top [expr {$die_height / 2.0 + $PIN_PITCH / 2.0}]
set pixel_out_top [expr {[sram_bottom u_rb2] - $MACRO_CHANNEL / 2.0 + [llength $pixel_out] * $PIN_PITCH / 2.0}]
set ring_out_top [expr {$pixel_out_top - [llength $pixel_out] * $PIN_PITCH - $spacing}]

# place the west edge north to south
set order {}
foreach {ports top} [list $ring_in $ring_in_top $pixel_in $pixel_in_top $core_clock $core_clock_top \
  $pixel_out $pixel_out_top $ring_out $ring_out_top] {
  set y $top
  foreach port $ports {
    place_pin -pin_name $port -layer $IO_PLACER_H -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $PIN_PITCH}]
  }
  puts [format "pins: west %-12s %2d pins from y %.2f down" [lindex $ports 0] [llength $ports] $top]
}

# place the scan pins on the south edge of the west column
set x [expr {double([[$block getCoreArea] xMin]) / $dbu + 8.0 * $PIN_PITCH}]
foreach port $scan {
  place_pin -pin_name $port -layer $IO_PLACER_V -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $PIN_PITCH}]
}
puts [format "pins: south %d scan pins up to x %.2f" [llength $scan] $x]

# every port must be placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] was not placed"
  }
}

write_db $results/4_pins.odb
write_def $results/4_pins.def
