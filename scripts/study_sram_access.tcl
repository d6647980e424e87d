# SRAM access counts of a workload run

if {$argc != 2} {
  puts stderr "usage: tclsh scripts/study_sram_access.tcl SIM_LOG RESULT"
  exit 2
}
lassign $argv log_file result_file
set srams {LB0 LB1 LB2 LB3 PS0 PS1 PS2 RB0 RB1 RB2 RB3}

proc mean {values} {
  return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

proc fail {message} {
  puts "sram_access: FAIL $message"
  exit 1
}

# Read the bench's figures and the probes' lines
set channel [open $log_file]
set probes 0
set passed 0
set slot_starts {}
set accesses {}
while {[gets $channel line] >= 0} {
  if {[string match "sram_access *" $line]} {
    if {[llength $line] != 6} {
      fail "unparsed probe line: $line"
    }
    lassign $line - clock time sram kind source
    if {[dict exists $accesses $sram $clock]} {
      fail "$sram has two accesses at clock $clock"
    }
    dict set accesses $sram $clock [list $time $kind $source]
  } elseif {[regexp {^sram_slot (\d+) ([0-9.]+)$} $line -> clock time]} {
    lappend slot_starts $clock
  } elseif {[string match "sram_probe: * bound at *" $line]} {
    incr probes
  } elseif {[regexp {^FIGURE load_(start|end)_ns (\d+)$} $line -> edge value]} {
    set window($edge) $value
  } elseif {[regexp {^test workload, clk period ([0-9.]+) ns} $line -> period]} {
  } elseif {$line eq "BENCH PASS"} {
    set passed 1
  }
}
close $channel
if {!$passed} {
  fail "the workload run did not pass, see $log_file"
}
if {$probes != 3} {
  fail "$probes of the 3 probes bound"
}
if {![info exists period] || ![info exists window(start)] || ![info exists window(end)]} {
  fail "no period or load window in $log_file"
}
if {[llength $slot_starts] == 0} {
  fail "the line buffer's slot counter never started a slot"
}
foreach sram $srams {
  if {![dict exists $accesses $sram]} {
    fail "no access to $sram"
  }
}

# Turn the window back into the bench's clock count, which the probes count alike. The bench prints
# the window in whole ns, the count times the period cut to an integer, so it is rounded back to clocks
# rather than compared with the probes' times.
set first [expr {round($window(start) / $period) + 1}]
set last [expr {round($window(end) / $period)}]
foreach edge {start end} clock [list [expr {$first - 1}] $last] {
  if {abs($clock * $period - $window($edge)) > 0.5} {
    fail "the load $edge at $window($edge) ns is no whole clock of $period ns"
  }
}
puts [format "sram_access: period %.3f ns, window %d to %d ns, clocks %d to %d (%d clocks)" \
  $period $window(start) $window(end) $first $last [expr {$last - $first + 1}]]

# Lay 16-clock slots over the window from the line buffer's slot counter. Between bands the
# counter stops, so the grid runs on from the last counted slot and is cut where a band starts.
set slot_starts [lsort -integer -unique $slot_starts]
set counted [dict create]
foreach start $slot_starts {
  dict set counted $start 1
}
set grid {}
set start [lindex $slot_starts 0]
while {$start - 16 >= $first} {
  incr start -16
}
set next_index 0
while {$start + 15 <= $last} {
  while {$next_index < [llength $slot_starts] && [lindex $slot_starts $next_index] <= $start} {
    incr next_index
  }
  set next [expr {$next_index < [llength $slot_starts] ? [lindex $slot_starts $next_index] : $start + 16}]
  if {$next < $start + 16} {
    set start $next
    continue
  }
  if {$start >= $first} {
    lappend grid $start
  }
  incr start 16
}
set from_counter 0
foreach start $grid {
  if {[dict exists $counted $start]} {
    incr from_counter
  }
}
puts "sram_access: [llength $grid] whole slots in the window, $from_counter of them from the line buffer's slot counter"
if {$from_counter == 0} {
  fail "no slot of the line buffer's counter lies in the window"
}

# Count each SRAM's accesses in the window, slot by slot
set result {}
lappend result "[expr {$last - $first + 1}] clocks, [llength $grid] whole slots, $from_counter counted by the line buffer"
lappend result [format "%-5s %7s %7s  %7s %5s  %7s %5s  %7s %5s  %7s %5s" SRAM reads writes \
  "R mean" "R max" "W mean" "W max" "A mean" "A max" "counted" "max"]
foreach sram $srams {
  set reads 0
  set writes 0
  dict for {clock record} [dict get $accesses $sram] {
    if {$clock < $first || $clock > $last} continue
    if {[lindex $record 1] eq "read"} {
      incr reads
    } else {
      incr writes
    }
  }
  foreach name {slot_reads slot_writes slot_accesses counted_accesses} {
    set $name {}
  }
  foreach start $grid {
    set slot_read 0
    set slot_write 0
    for {set clock $start} {$clock < $start + 16} {incr clock} {
      if {[dict exists $accesses $sram $clock]} {
        if {[lindex [dict get $accesses $sram $clock] 1] eq "read"} {
          incr slot_read
        } else {
          incr slot_write
        }
      }
    }
    lappend slot_reads $slot_read
    lappend slot_writes $slot_write
    lappend slot_accesses [expr {$slot_read + $slot_write}]
    if {[dict exists $counted $start]} {
      lappend counted_accesses [expr {$slot_read + $slot_write}]
    }
  }
  lappend result [format "%-5s %7d %7d  %7.3f %5d  %7.3f %5d  %7.3f %5d  %7.3f %5d" $sram $reads $writes \
    [mean $slot_reads] [tcl::mathfunc::max {*}$slot_reads] \
    [mean $slot_writes] [tcl::mathfunc::max {*}$slot_writes] \
    [mean $slot_accesses] [tcl::mathfunc::max {*}$slot_accesses] \
    [mean $counted_accesses] [tcl::mathfunc::max {*}$counted_accesses]]
}

# Sort each read in the window by the access to the same SRAM in the next clock
lappend result ""
lappend result [format "%-5s %7s  %-34s %8s %7s" SRAM reads "next clock" count "of reads"]
foreach sram $srams {
  set followers [dict create]
  set reads 0
  dict for {clock record} [dict get $accesses $sram] {
    if {$clock < $first || $clock > $last || [lindex $record 1] ne "read"} continue
    incr reads
    set next [expr {$clock + 1}]
    if {[dict exists $accesses $sram $next]} {
      lassign [dict get $accesses $sram $next] - kind source
      dict incr followers "$kind by $source"
    } else {
      dict incr followers "no access"
    }
  }
  foreach follower [lsort [dict keys $followers]] {
    set count [dict get $followers $follower]
    lappend result [format "%-5s %7d  %-34s %8d %6.2f%%" $sram $reads $follower $count [expr {100.0 * $count / $reads}]]
  }
}

# Show where in the counted slots each SRAM is read and written
lappend result ""
set header [format "%-5s %-6s" SRAM access]
for {set phase 0} {$phase < 16} {incr phase} {
  append header [format " %5d" $phase]
}
lappend result $header
foreach sram $srams {
  foreach kind {read write} {
    set line [format "%-5s %-6s" $sram $kind]
    for {set phase 0} {$phase < 16} {incr phase} {
      set count 0
      foreach start $grid {
        if {![dict exists $counted $start]} continue
        set clock [expr {$start + $phase}]
        if {[dict exists $accesses $sram $clock] && [lindex [dict get $accesses $sram $clock] 1] eq $kind} {
          incr count
        }
      }
      append line [format " %5d" $count]
    }
    lappend result $line
  }
}

# List the request sources in the window
lappend result ""
lappend result [format "%-5s %-6s %-22s %8s" SRAM access source count]
foreach sram $srams {
  set sources [dict create]
  dict for {clock record} [dict get $accesses $sram] {
    if {$clock < $first || $clock > $last} continue
    lassign $record - kind source
    dict incr sources "$kind $source"
  }
  foreach key [lsort [dict keys $sources]] {
    lassign $key kind source
    lappend result [format "%-5s %-6s %-22s %8d" $sram $kind $source [dict get $sources $key]]
  }
}

set channel [open $result_file w]
puts $channel [join $result \n]
close $channel
foreach line $result {
  puts "sram_access: $line"
}
