# Spare-cell clusters of a layout

source [file dirname [info script]]/../flow/settings.tcl

# Stop with a message, so that make sees a failure.
proc fail {message} {
  puts "spares: FAIL $message"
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
puts "spares: reading $def"
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gather the spare cells by cluster, from names of the form
# PREFIX<region>_<cluster>_<cell>_<index>.
set clusters [dict create]
set total 0
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $SPARE_PREFIX* $name]} {
    continue
  }
  if {![regexp "^${SPARE_PREFIX}(\[a-z\]+)_(\[0-9\]+)_(.+)_(\[0-9\]+)\$" $name -> region number cell index]} {
    fail "spare cell $name does not follow the naming"
  }
  if {![$inst isPlaced]} {
    fail "spare cell $name is not placed"
  }

  # every input on a tie cell
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $SPARE_TIE_CELL} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fail "$name/[$mterm getName] is not tied to a $SPARE_TIE_CELL"
    }
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set key [format "%s %03d" $region $number]
  dict lappend clusters $key [list $cell [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total
}
if {$total == 0} {
  fail "$def holds no cell named $SPARE_PREFIX*"
}

# Print one line a cluster: name, region, centre and span of its cells, and
# the cells by type.
puts [format "spares: %-18s %-8s %8s %8s %6s  %s" cluster region "x (um)" "y (um)" "span" "cells by type"]
set region_counts [dict create]
set spare_cells 0
foreach key [lsort [dict keys $clusters]] {
  lassign $key region number
  set members [dict get $clusters $key]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set types [dict create]
  foreach member $members {
    dict incr types [lindex $member 0]
  }
  set ties [expr {[dict exists $types tielo] ? [dict get $types tielo] : 0}]
  incr spare_cells [expr {[llength $members] - $ties}]
  dict incr region_counts $region
  set listing [lmap cell [lsort [dict keys $types]] {format "%s %d" $cell [dict get $types $cell]}]
  puts [format "spares: %-18s %-8s %8.1f %8.1f %6.1f  %s" ${SPARE_PREFIX}${region}_[scan $number %d] $region \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    $span [join $listing {, }]]
}
puts [format "spares: %d clusters (%s), %d spare cells and %d tie cells, %.0f um2" [dict size $clusters] \
  [join [lmap {region count} $region_counts {format "%s %d" $region $count}] {, }] \
  $spare_cells [expr {$total - $spare_cells}] $area]
