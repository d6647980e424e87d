# SRAM placement

source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the SRAMs by master and wrapper name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_MASTER} {
    continue
  }
  if {![regexp {u_(lb|ps|rb)([0-9])[./_]u_macro} [$inst getName] -> group index]} {
    error "SRAM [$inst getName] belongs to no known group"
  }
  dict set srams [string toupper $group]$index [$inst getName]
}
foreach group {LB0 LB1 LB2 LB3 PS0 PS1 PS2 RB0 RB1 RB2 RB3} {
  if {![dict exists $srams $group]} {
    error "SRAM $group not found"
  }
}

# core edges and SRAM size in microns
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]
set master [$db findMaster $SRAM_MASTER]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# columns flush with the east edge, on the site grid
set pitch_x $TRACK_PITCH_X
set pitch_y $TRACK_PITCH_Y
set east_column [expr {floor(($east - $width) / $pitch_x) * $pitch_x}]
set west_column [expr {$east_column - ceil(($width + $MACRO_COLUMN_GAP) / $pitch_x) * $pitch_x}]

# stack rows from the north and south edges
# The pins are on the lower edge at R0, so R0 faces south and MX faces north.
set gap [expr {2.0 * $MACRO_HALO}]
set lb_upper [expr {floor(($north - $height) / $pitch_y) * $pitch_y}]
set lb_lower [expr {floor(($lb_upper - $MACRO_CHANNEL - $height) / $pitch_y) * $pitch_y}]
set rb_lower [expr {ceil($south / $pitch_y) * $pitch_y}]
set rb_upper [expr {ceil(($rb_lower + $height + $MACRO_CHANNEL) / $pitch_y) * $pitch_y}]
set ps_lower [expr {ceil(($rb_upper + $height + $gap) / $pitch_y) * $pitch_y}]
set ps_upper [expr {ceil(($ps_lower + $height + $PS_CHANNEL) / $pitch_y) * $pitch_y}]

set plan [list \
  LB0 $west_column $lb_upper R0 \
  LB1 $east_column $lb_upper R0 \
  LB2 $west_column $lb_lower R0 \
  LB3 $east_column $lb_lower R0 \
  RB0 $west_column $rb_lower MX \
  RB1 $east_column $rb_lower MX \
  RB2 $west_column $rb_upper R0 \
  RB3 $east_column $rb_upper R0 \
  PS0 $west_column $ps_lower MX \
  PS1 $east_column $ps_lower MX \
  PS2 $east_column $ps_upper R0]

# place and fix each SRAM
foreach {group x y orientation} $plan {
  set name [dict get $srams $group]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.2f %.2f) to (%.2f %.2f) %s" $group $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
puts [format "macros: west column %.1f um, middle %.1f um tall" \
  [expr {$west_column - $west}] [expr {$lb_lower - $ps_upper - $height}]]

# keep cells off the SRAM edges
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# keep the column gap free of cells beside each pair of SRAMs
foreach {west_group east_group} {LB0 LB1 LB2 LB3 RB0 RB1 RB2 RB3 PS0 PS1} {
  set west_box [[$block findInst [dict get $srams $west_group]] getBBox]
  set east_box [[$block findInst [dict get $srams $east_group]] getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}

# carry the gap through the line-buffer and reorder channels
foreach {lower upper east} {LB2 LB0 LB3 RB0 RB2 RB1} {
  set lower_box [[$block findInst [dict get $srams $lower]] getBBox]
  set upper_box [[$block findInst [dict get $srams $upper]] getBBox]
  set east_box [[$block findInst [dict get $srams $east]] getBBox]
  odb::dbBlockage_create $block [$lower_box xMax] [$lower_box yMax] [$east_box xMin] [$upper_box yMin]
}

# carry the gap on beside the PS1-PS2 channel and PS2, which has no partner to its west
set ps0_box [[$block findInst [dict get $srams PS0]] getBBox]
set ps2_box [[$block findInst [dict get $srams PS2]] getBBox]
odb::dbBlockage_create $block [$ps0_box xMax] [$ps0_box yMax] [$ps2_box xMin] [$ps2_box yMax]

# Fence the line-buffer channel for the upper SRAMs' interface
# The channel between the line-buffer rows is open to the west, and the placer
# fills it with whatever logic lies near, such as divider stages and staging
# tables, whose wires then cross the lower SRAM row in the column gap. Only the
# cells wired to LB0 and LB1 may stand in it. The clock and the shared tie
# nets are left out, since they reach most of the design.
set channel_cells {}
foreach group {LB0 LB1} {
  set sram [$block findInst [dict get $srams $group]]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK" || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $sram} {
        dict set channel_cells [$cell getName] $cell
      }
    }
  }
}
set lb0_box [[$block findInst [dict get $srams LB0]] getBBox]
set lb1_box [[$block findInst [dict get $srams LB1]] getBBox]
set lb2_box [[$block findInst [dict get $srams LB2]] getBBox]
set halo [expr {round($MACRO_HALO * $dbu)}]
set channel_region [odb::dbRegion_create $block lb_channel]
odb::dbBox_create $channel_region [$lb0_box xMin] [expr {[$lb2_box yMax] + $halo}] \
  [$lb1_box xMax] [expr {[$lb0_box yMin] - $halo}]
$channel_region setRegionType EXCLUSIVE
set channel_group [odb::dbGroup_create $channel_region lb_channel]
foreach cell [dict values $channel_cells] {
  $channel_group addInst $cell
}
puts "macros: [dict size $channel_cells] cells wired to LB0 and LB1 fenced in the line-buffer channel"

# Drop the row pieces that the SRAMs cut to the width of the gap beside them
# No cell may stand there, and their rails would only bring the grid's via
# stacks into the gap, where they take the vertical tracks that cross the band.
set dropped 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set gap_box [$blockage getBBox]
    if {[$row_box xMin] >= [$gap_box xMin] && [$row_box xMax] <= [$gap_box xMax] &&
        [$row_box yMax] > [$gap_box yMin] && [$row_box yMin] < [$gap_box yMax]} {
      odb::dbRow_destroy $row
      incr dropped
      break
    }
  }
}
puts "macros: $dropped row pieces dropped from the column gap"

# Thin the cells below the line-buffer band
# Every wire from the line-buffer channel to the block former crosses the
# band's lower edge in the column gap or in the east margin, and fans out
# there into the densest rows of the pipeline. A strip under the band holds
# the cells to half density, so that those wires find tracks at the crossing.
set lb2_box [[$block findInst [dict get $srams LB2]] getBBox]
set strip_north [$lb2_box yMin]
set strip_south [expr {$strip_north - round($BAND_MOUTH_DEPTH * $dbu)}]
set strip [odb::dbBlockage_create $block [$lb2_box xMin] $strip_south [$core xMax] $strip_north]
$strip setMaxDensity $BAND_MOUTH_DENSITY
puts [format "macros: cells below the line-buffer band held to %d %% over %.0f um" $BAND_MOUTH_DENSITY $BAND_MOUTH_DEPTH]

write_db $results/3_macros.odb
write_def $results/3_macros.def
