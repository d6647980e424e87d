# Core utilization

source [file dirname [info script]]/../flow/settings.tcl

# Stop with a message, so that make sees a failure.
proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

if {![info exists ::env(DEF)] || $::env(DEF) eq ""} {
  fail "set DEF"
}
set def $::env(DEF)
foreach file [list $def $TECH_LEF $SC_LEF $SRAM_LEF] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# load the layout
puts "utilization: reading $def"
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core from the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "$def has no rows"
}
set boxes [lmap row $rows {$row getBBox}]
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set core_width [expr {($x_max - $x_min) / double($dbu)}]
set core_height [expr {($y_max - $y_min) / double($dbu)}]
set core_area [expr {$core_width * $core_height}]

# Count cells by their outline. Fill and decap cells (class CORE SPACER) are left out,
# since they only take up space that the logic left free.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  fail "$def has no standard cells"
}

# report both figures
set total_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization: core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "utilization: %d cells %.0f um2, %d macros %.0f um2, fill and decap %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area $spacer_area]
puts [format "utilization: cells and macros over the core %.2f%%" $total_pct]
puts [format "utilization: cells over the core outside the macros %.2f%%" $free_pct]

# The outline is sized for a starting utilization of 62% with the scan flip-flops in, so
# the floorplan stage must round to it.
if {[info exists ::env(TARGET)] && $::env(TARGET) ne ""} {
  set target $::env(TARGET)
  set verdict [expr {abs($total_pct - $target) < 0.5 ? "PASS" : "FAIL"}]
  puts [format "utilization: %s %.2f%% against the starting target of %s%%" $verdict $total_pct $target]
  if {$verdict eq "FAIL"} {
    exit 1
  }
}
