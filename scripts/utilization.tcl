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
set spare_def [expr {[info exists ::env(SPARES_DEF)] ? $::env(SPARES_DEF) : ""}]
foreach file [concat [list $def $TECH_LEF $SC_LEF $SRAM_LEF] $spare_def] {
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

# Count cells by their outline, the spare cells apart. Fill and decap cells
# (class CORE SPACER) are left out, since they only take up space that the
# logic left free.
set cell_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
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
  } elseif {[$master isCore] && [string match $SPARE_PREFIX* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  fail "$def has no standard cells"
}

# The spare cells join the design after global placement. For the floorplan
# stage, take those of a later layout.
if {$spare_def ne ""} {
  if {$spare_count > 0} {
    fail "$def holds spare cells already"
  }
  puts "utilization: spare cells from $spare_def"
  set file [open $spare_def]
  set text [read $file]
  close $file
  if {![regexp {\nCOMPONENTS [0-9]+ ;(.*)\nEND COMPONENTS} $text -> components]} {
    fail "no components in $spare_def"
  }
  foreach {-> name cell} [regexp -all -inline -line "^\\s*-\\s+(${SPARE_PREFIX}\\S*)\\s+(\\S+)" $components] {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      fail "no cell $cell for $name in $spare_def"
    }
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr spare_count
  }
}
if {$spare_count == 0} {
  fail "no spare cells named $SPARE_PREFIX* in [expr {$spare_def eq "" ? $def : $spare_def}]"
}

# report both figures, with and without the spare cells
set total_pct [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set without_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_pct [expr {100.0 * ($cell_area + $spare_area) / ($core_area - $macro_area)}]
puts [format "utilization: core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "utilization: %d cells %.0f um2, %d spare cells with their ties %.0f um2, %d macros %.0f um2, fill and decap %.0f um2" \
  $cell_count $cell_area $spare_count $spare_area $macro_count $macro_area $spacer_area]
puts [format "utilization: cells and macros over the core %.2f%% with the spare cells, %.2f%% without" \
  $total_pct $without_pct]
puts [format "utilization: cells over the core outside the macros %.2f%%" $free_pct]

# Hold the floorplan to the outline's own utilization, spare cells counted,
# within half a point. Releases 1.0 to 1.3 were sized at the starting
# utilization of 62%, and release 1.4's smaller outline sets
# UTILIZATION_TARGET.
if {[info exists ::env(HOLD_TARGET)] && $::env(HOLD_TARGET) eq "1"} {
  set verdict [expr {abs($total_pct - $UTILIZATION_TARGET) < 0.5 ? "PASS" : "FAIL"}]
  puts [format "utilization: %s %.2f%% against the outline's target of %s%%" $verdict $total_pct $UTILIZATION_TARGET]
  if {$verdict eq "FAIL"} {
    exit 1
  }
}
