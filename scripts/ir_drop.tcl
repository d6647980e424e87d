# Static IR drop per rail

source [file dirname [info script]]/../flow/settings.tcl

# Stop with a message, so that make sees a failure.
proc fail {message} {
  puts "ir: FAIL $message"
  exit 1
}

foreach name {DEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set def $::env(DEF)
set out $::env(OUT)
if {![file exists $def]} {
  fail "no layout at $def"
}
file mkdir $out

# typical corner, 3% of its 1.2 V
set supply 1.2
set limit_pct 3.0
set typical_libs [list \
  $PDK_DIR/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $PDK_DIR/libs.ref/sg13g2_sram/lib/${SRAM_MASTER}_typ_1p20V_25C.lib]
foreach file [concat [list $TECH_LEF $SC_LEF $SRAM_LEF] $typical_libs] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# load the layout
puts "ir: reading $def"
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $def
read_sdc [file dirname [info script]]/../constraints/sliven_wts_func.sdc

# Give every signal net 0.2 toggles a clock unless an activity file is named. The clock then
# toggles at full rate behind every gate, which is the full load and a little more.
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
set scope {}
if {[info exists ::env(ACTIVITY_SCOPE)] && $::env(ACTIVITY_SCOPE) ne ""} {
  set scope [list -scope $::env(ACTIVITY_SCOPE)]
}
if {$activity eq ""} {
  puts "ir: no activity file, every signal net at 0.2 toggles a clock"
  set_power_activity -global -activity 0.2 -duty 0.5
} elseif {![file exists $activity]} {
  fail "no activity file at $activity"
} elseif {[string match *.saif $activity]} {
  puts "ir: reading activity from $activity"
  read_saif {*}$scope $activity
} else {
  puts "ir: reading activity from $activity"
  read_vcd {*}$scope $activity
}
report_power -digits 3

# The chip reaches a TopMetal1 strap only where its own grid crosses it, at a pitch that the
# block can't know. Feed each strap at its two ends on the block edge by default, which no
# attachment to every strap can do worse than. SOURCE_PITCH adds a source every so many um.
set pitch [expr {[info exists ::env(SOURCE_PITCH)] ? $::env(SOURCE_PITCH) : 0}]
if {![string is double -strict $pitch] || $pitch < 0} {
  fail "SOURCE_PITCH must be a length in um, not $pitch"
}

# write the sources of one net from its block pins
proc write_sources {net voltage pitch file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $file w]
  set count 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x_min [expr {[$box xMin] / double($dbu)}]
        set x_max [expr {[$box xMax] / double($dbu)}]
        set y_min [expr {[$box yMin] / double($dbu)}]
        set y_max [expr {[$box yMax] / double($dbu)}]
        set upright [expr {$y_max - $y_min >= $x_max - $x_min}]
        if {$upright} {
          set width [expr {$x_max - $x_min}]
          set start [expr {$y_min + $width / 2}]
          set end [expr {$y_max - $width / 2}]
        } else {
          set width [expr {$y_max - $y_min}]
          set start [expr {$x_min + $width / 2}]
          set end [expr {$x_max - $width / 2}]
        }
        set centre [expr {$upright ? ($x_min + $x_max) / 2 : ($y_min + $y_max) / 2}]
        set points [list $start $end]
        if {$pitch > 0} {
          for {set along [expr {$start + $pitch}]} {$along < $end} {set along [expr {$along + $pitch}]} {
            lappend points $along
          }
        }
        foreach along $points {
          if {$upright} {
            puts $channel [format "%.3f,%.3f,%.3f,%.3f" $centre $along $width $voltage]
          } else {
            puts $channel [format "%.3f,%.3f,%.3f,%.3f" $along $centre $width $voltage]
          }
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

# solve each rail and read the worst instance pin from its voltage file
set misses 0
set results {}
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set sources $out/$net.vsrc
  set count [write_sources $net $voltage $pitch $sources]
  if {$count == 0} {
    fail "$net has no TopMetal1 block pin"
  }
  puts "ir: $net fed at $count points on its TopMetal1 pins, solving"
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages $out/$net.voltage.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -allow_reuse} message]} {
    fail "the solver stopped on $net: $message"
  }
  if {![file exists $voltages]} {
    fail "the solver wrote no voltages for $net"
  }

  set channel [open $voltages]
  gets $channel
  set worst -1.0
  set where ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y value
    set drop [expr {abs($value - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s/%s at (%.1f, %.1f) um" $instance $terminal $x $y]
    }
  }
  close $channel
  if {$worst < 0} {
    fail "no instance pin of $net in $voltages"
  }

  set drop_mv [expr {1000.0 * $worst}]
  set drop_pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  lappend results [format "ir: %s  %s worst drop %.1f mV, %.2f%% of %.2f V (limit %.1f%%), at %s" \
    $verdict $net $drop_mv $drop_pct $supply $limit_pct $where]
}

# summary
set feed [expr {$pitch > 0 ? "every $pitch um along the pins" : "at the pin ends on the block edge"}]
puts "ir: typical corner, $supply V, fed $feed"
foreach line $results {
  puts $line
}
if {$misses > 0} {
  exit 1
}
