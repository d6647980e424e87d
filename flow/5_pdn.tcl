# Power grid

source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/4_pins.odb

# join cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, which are the block's supply pins
# The core grid has no Metal5. Straps parallel to the rails leave rails
# without a via up to TopMetal1 (PDN-0179), and Metal5 is the only signal
# layer that crosses the SRAM bands.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $TM1_STRAP_WIDTH \
  -pitch $TM1_STRAP_PITCH -offset $TM1_STRAP_OFFSET
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# cross the SRAM Metal4 supply pins with dense Metal5 straps
# Give the macro grid no halo. With one, the rail next to each SRAM edge
# loses its via up to TopMetal1 (PDN-0257).
define_pdn_grid -macro -name sram -cells $SRAM_MASTER -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $M5_SRAM_STRAP_WIDTH \
  -pitch $M5_SRAM_STRAP_PITCH -offset [expr {$M5_SRAM_STRAP_PITCH / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Thin the rail via stacks in the closed channels
# A channel between SRAM rows is closed at the east edge, and every TopMetal1
# strap drops a stack from Metal2 to Metal5 onto each rail of its net, which
# takes the horizontal tracks that the channel's buses need. Each rail keeps a
# stack on one strap crossing in PDN_CHANNEL_STACK_EVERY, staggered from rail
# to rail, so that every strap still feeds rails in the channel and no rail is
# fed only at the channel's ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_box [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_(lb|ps|rb)([0-9])[./_]u_macro} [$inst getName] -> group index]} {
    dict set sram_box [string toupper $group]$index [$inst getBBox]
  }
}
if {[dict size $sram_box] != 11} {
  error "pdn: [dict size $sram_box] of 11 SRAMs found"
}
set core_box [$block getCoreArea]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_pitch [expr {round($TM1_STRAP_PITCH * $dbu)}]
set stack_size [expr {round(2 * $TM1_STRAP_WIDTH * $dbu)}]
foreach {channel lower upper} {line_buffer LB2 LB0 partial_sum PS1 PS2 reorder RB0 RB2} {
  set west [[dict get $sram_box $lower] xMin]
  set south [[dict get $sram_box $lower] yMax]
  set east [$core_box xMax]
  set north [[dict get $sram_box $upper] yMin]
  set stacks [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        # a stack is its vias and the small landing pads between them
        if {![$box isVia] && ([$box getDX] > $stack_size || [$box getDY] > $stack_size)} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $west && $x < $east && $y > $south && $y < $north} {
          dict lappend stacks [list $net $x $y] $box
        }
      }
    }
  }
  set kept 0
  dict for {place boxes} $stacks {
    lassign $place net x y
    set strap [expr {($x - [$core_box xMin]) / $strap_pitch}]
    set rail [expr {$y / (2 * $row_pitch)}]
    if {($strap + $rail) % $PDN_CHANNEL_STACK_EVERY == 0} {
      incr kept
      continue
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
  }
  puts [format "pdn: %s channel (%.1f %.1f) to (%.1f %.1f) um keeps %d of %d rail via stacks" $channel \
    [expr {double($west) / $dbu}] [expr {double($south) / $dbu}] [expr {double($east) / $dbu}] \
    [expr {double($north) / $dbu}] $kept [dict size $stacks]]
}

write_db $results/5_pdn.odb
write_def $results/5_pdn.def
