# Spare-cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# box of a database shape in microns
proc micron_box {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# find the SRAMs by wrapper name
set sram_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $SRAM_MASTER &&
      [regexp {u_(lb|ps|rb)([0-9])[./_]u_macro} [$inst getName] -> group index]} {
    dict set sram_boxes [string toupper $group]$index [micron_box [$inst getBBox]]
  }
}
if {[dict size $sram_boxes] != 11} {
  error "spares: [dict size $sram_boxes] of 11 SRAMs found"
}
proc sram_edge {group side} {
  lindex [dict get $::sram_boxes $group] [lsearch {west south east north} $side]
}

# Cut the core into the regions of the floorplan. The pipeline between the
# bands is taken in thirds, north to south, and each closed channel goes with
# the units that it serves.
lassign [micron_box [$block getCoreArea]] core_west core_south core_east core_north
set column_west [tcl::mathfunc::min {*}[lmap box [dict values $sram_boxes] {lindex $box 0}]]
set band_south [sram_edge PS2 north]
set band_north [tcl::mathfunc::min [sram_edge LB2 south] [sram_edge LB3 south]]
set third [expr {($band_north - $band_south) / 3.0}]
set areas [list \
  west $core_west $core_south [expr {$column_west - $MACRO_HALO}] $core_north \
  front $column_west [expr {$band_north - $third}] $core_east $band_north \
  front [sram_edge LB2 west] [sram_edge LB2 north] [sram_edge LB2 east] [sram_edge LB0 south] \
  front [sram_edge LB3 west] [sram_edge LB3 north] [sram_edge LB3 east] [sram_edge LB1 south] \
  lanes $column_west [expr {$band_south + $third}] $core_east [expr {$band_north - $third}] \
  back $column_west $band_south $core_east [expr {$band_south + $third}] \
  back [sram_edge PS0 west] [sram_edge PS0 north] [sram_edge PS0 east] [sram_edge PS2 north] \
  back [sram_edge PS1 west] [sram_edge PS1 north] [sram_edge PS1 east] [sram_edge PS2 south] \
  reorder [sram_edge RB0 west] [sram_edge RB0 north] [sram_edge RB0 east] [sram_edge RB2 south] \
  reorder [sram_edge RB1 west] [sram_edge RB1 north] [sram_edge RB1 east] [sram_edge RB3 south]]

# Lay the cluster centres on a grid of about SPARE_PITCH in each area.
set centres {}
foreach {region west south east north} $areas {
  set columns [expr {max(1, round(($east - $west) / $SPARE_PITCH))}]
  set rows [expr {max(1, round(($north - $south) / $SPARE_PITCH))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres $region \
        [expr {$west + ($column + 0.5) * ($east - $west) / $columns}] \
        [expr {$south + ($row + 0.5) * ($north - $south) / $rows}]
    }
  }
}

# site and row grid of the core
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_box [$block getCoreArea]

# input and output pins of a master, the clock pin among them
proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Tie at most eight inputs to one cell, the kit's fanout limit.
set tie_fanout 8
set tie_master [$db findMaster $SPARE_TIE_CELL]
set tie_output [lindex [signal_pins $tie_master OUTPUT] 0]

# build each cluster: cells in rows around its centre, every input tied low
set cluster_count [dict create]
set spare_count 0
set tie_count 0
set spare_area 0.0
foreach {region x y} $centres {
  set number [expr {[dict exists $cluster_count $region] ? [dict get $cluster_count $region] : 0}]
  dict set cluster_count $region [expr {$number + 1}]
  set prefix $SPARE_PREFIX${region}_$number

  # create the cells and collect their inputs
  set cells {}
  set inputs {}
  foreach {cell count} $SPARE_CLUSTER {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ {}} $cell]_$index]
      lappend cells $inst
      foreach pin [signal_pins $master INPUT] {
        lappend inputs [$inst findITerm $pin]
      }
    }
  }

  # tie the inputs in groups
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$index]
    set net [odb::dbNet_create $block ${prefix}_tie_$index]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }

  # Lay the cells out in rows on the site grid around the centre, ties among them.
  set order [concat [lrange $ties 0 0] $cells [lrange $ties 1 end]]
  set total 0
  foreach inst $order {
    incr total [[$inst getMaster] getWidth]
  }
  set row_width [expr {round($SPARE_ROW_WIDTH * $dbu)}]
  set row_count [expr {int(ceil(double($total) / $row_width))}]
  set left [expr {[$core_box xMin] + round(($x * $dbu - $row_width / 2.0 - [$core_box xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core_box yMin] + round(($y * $dbu - $row_count * $row_height / 2.0 - [$core_box yMin]) / $row_height) * $row_height}]
  set cursor $left
  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      incr bottom $row_height
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    incr cursor $width
  }

  # Keep the gates and ties as they are. The flops stay free, since the tree
  # builder stops on a flop that may not be touched.
  foreach inst $order {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst findITerm CLK] eq "NULL"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  incr spare_count [llength $cells]
  incr tie_count [llength $ties]
  puts [format "spares: %s, %d cells and %d ties at (%.0f %.0f) um" $prefix [llength $cells] [llength $ties] $x $y]
}

# report the share of the design
set design_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match $SPARE_PREFIX* [$inst getName]]} {
    incr design_cells
  }
}
puts [format "place: %d spare clusters in %s, %d cells (%.2f %% of %d) and %d ties, %.0f um2" \
  [expr {[llength $centres] / 3}] [join [lmap {region count} $cluster_count {format "%s %d" $region $count}] {, }] \
  $spare_count [expr {100.0 * $spare_count / $design_cells}] $design_cells $tie_count $spare_area]
