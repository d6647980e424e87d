# SRAM read-flop distance

source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 50.0

# centre of a box in microns
proc centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# measure from each A_DOUT pin to the flops on its net
set misses 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_MASTER} {
    continue
  }
  set worst 0.0
  set far 0
  set buffered 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master findMTerm SCD] eq "NULL" && [$master findMTerm CLK] eq "NULL"} {
        incr buffered
        continue
      }
      lassign [centre [$load getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $limit} {
        incr far
      }
    }
  }
  puts [format "sram: %-34s worst %6.1f um, %3d flops beyond %.0f um, %3d loads not flops" \
    [$inst getName] $worst $far $limit $buffered]
  incr misses [expr {$far + $buffered}]
}
puts "sram: $misses read bits beyond the limit or behind a cell"
if {$misses > 0} {
  exit 1
}
