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
set spares [dict create]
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
  set master [$inst getMaster]
  set box [$inst getBBox]
  set key [format "%s %03d" $region $number]
  dict lappend clusters $key [list $cell [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $name]
  dict set spares $name $inst
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total
}
if {$total == 0} {
  fail "$def holds no cell named $SPARE_PREFIX*"
}

# signal pins of a cell, supplies left out
proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# mark the output nets of the spare tie cells
set tie_nets [dict create]
dict for {name inst} $spares {
  if {[[$inst getMaster] getName] ne $SPARE_TIE_CELL} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      dict set tie_nets [$net getName] $net
    }
  }
}

# Note every other net on a spare pin, whether it has a driver and whether a
# design cell or a port is on it.
set spare_nets [dict create]
set design_nets [dict create]
set driven_nets [dict create]
dict for {name inst} $spares {
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $tie_nets [$net getName]]} {
      continue
    }
    set net_name [$net getName]
    dict lappend spare_nets $net_name $name
    if {[dict exists $driven_nets $net_name] || [dict exists $design_nets $net_name]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set driven_nets $net_name 1
      }
      if {![dict exists $spares [[$other getInst] getName]]} {
        dict set design_nets $net_name 1
      }
    }
    foreach bterm [$net getBTerms] {
      dict set design_nets $net_name 1
      if {[$bterm getIoType] in {INPUT INOUT}} {
        dict set driven_nets $net_name 1
      }
    }
  }
}

# Find the used spares: those with a net other than a tie net that reaches a
# design cell or a port, directly or through other spares.
set used [dict create]
set pending {}
dict for {net_name names} $spare_nets {
  if {[dict exists $design_nets $net_name]} {
    lappend pending {*}$names
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  if {[dict exists $used $name]} {
    continue
  }
  dict set used $name 1
  foreach iterm [signal_iterms [dict get $spares $name]] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $spare_nets [$net getName]]} {
      lappend pending {*}[dict get $spare_nets [$net getName]]
    }
  }
}

# A tie net reaches only unused spares. On a design cell, a port or a used
# spare it would be a constant that the netlist does not show as one.
dict for {net_name net} $tie_nets {
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getName]
    if {![dict exists $spares $other]} {
      fail "tie net $net_name reaches the design at $other/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $used $other]} {
      fail "used spare $other has [[$iterm getMTerm] getName] on tie net $net_name"
    }
  }
  foreach bterm [$net getBTerms] {
    fail "tie net $net_name reaches port [$bterm getName]"
  }
}

# Every spare input sits on a tie net, or on a driven net that reaches the design.
dict for {name inst} $spares {
  foreach iterm [signal_iterms $inst] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $tie_nets [$net getName]]} {
      continue
    }
    if {$net eq "NULL" || ![dict exists $used $name] || ![dict exists $driven_nets [$net getName]]} {
      fail "$name/[$mterm getName] is neither tied nor on a design net"
    }
  }
}

# Print one line a cluster: name, region, centre and span of its cells, the
# count of spares used and the cells left by type. A line naming the used
# spares follows where there are any.
puts [format "spares: %-18s %-8s %8s %8s %6s  %-8s %s" cluster region "x (um)" "y (um)" "span" used \
  "cells left by type"]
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
  set cluster_used {}
  set ties 0
  foreach member $members {
    lassign $member cell x y name
    if {$cell eq "tielo"} {
      incr ties
    }
    if {[dict exists $used $name]} {
      lappend cluster_used $name
    } else {
      dict incr types $cell
    }
  }
  incr spare_cells [expr {[llength $members] - $ties}]
  dict incr region_counts $region
  set listing [lmap cell [lsort [dict keys $types]] {format "%s %d" $cell [dict get $types $cell]}]
  puts [format "spares: %-18s %-8s %8.1f %8.1f %6.1f  %-8s %s" ${SPARE_PREFIX}${region}_[scan $number %d] $region \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    $span "[llength $cluster_used] used" [join $listing {, }]]
  if {[llength $cluster_used] > 0} {
    puts "spares:   used [join [lsort $cluster_used] {, }]"
  }
}
puts [format "spares: %d clusters (%s), %d of %d spare cells used, %d tie cells, %.0f um2" [dict size $clusters] \
  [join [lmap {region count} $region_counts {format "%s %d" $region $count}] {, }] \
  [dict size $used] $spare_cells [expr {$total - $spare_cells}] $area]
