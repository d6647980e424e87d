# Timing study of a routed layout

source [file dirname [info script]]/study_load.tcl

set period [get_property [get_clocks clk] period]
puts [format "study: core clock period %.3f ns, %s corner" $period $study_corner]

# Name a pin without the netlist's escapes
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Print a full report of one path end
proc report_end {end} {
  report_checks -to [get_property $end endpoint] -through [get_property [lindex [get_property $end points] 0] pin] \
    -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# Split a setup path into cell and wire delay, depth and clock latencies.
# A crossing's bound ignores both latencies, so they count as zero there.
# The latencies carry the 5% derate on the tree's common part, which the
# reconvergence credit (crpr) gives back.
proc path_summary {end} {
  set points [get_property $end points]
  set launch 0.0
  set capture 0.0
  set start [get_property $end startpoint]
  if {![$end is_path_delay]} {
    set capture [expr {[$end target_clk_delay] * 1e9}]
    if {![$start is_top_level_port]} {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter is_register_clock]
      set launch [get_property $clock_pin arrival_max_rise]
    }
  }
  set cell 0.0
  set wire 0.0
  set depth 0
  set buffers 0
  set first [lindex $points 0]
  set previous_pin [get_property $first pin]
  set previous_arrival [get_property $first arrival]
  if {![$previous_pin is_top_level_port]} {
    set cell [expr {$previous_arrival - $launch}]
  }
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous_arrival}]
    set owner [expr {[$pin is_top_level_port] ? "" : [plain [get_cells -of_objects $pin]]}]
    set previous_owner [expr {[$previous_pin is_top_level_port] ? "" : [plain [get_cells -of_objects $previous_pin]]}]
    if {$owner ne "" && $owner eq $previous_owner} {
      set cell [expr {$cell + $delay}]
      incr depth
      if {[string match {sg13g2_buf_*} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr buffers
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return [dict create slack [get_property $end slack] start [plain $start] \
    end [plain [get_property $end endpoint]] depth $depth buffers $buffers cell $cell wire $wire \
    launch $launch capture $capture skew [expr {$capture - $launch}] \
    crpr [expr {[$end check_crpr] * 1e9}] setup [expr {[$end margin] * 1e9}]]
}

# Print one summary line of a path
proc print_path {label end} {
  set path [path_summary $end]
  puts [format "study: %-28s %7.3f %5d %4d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f  %s -> %s" $label \
    [dict get $path slack] [dict get $path depth] [dict get $path buffers] [dict get $path cell] \
    [dict get $path wire] [dict get $path launch] [dict get $path capture] [dict get $path skew] \
    [dict get $path crpr] [dict get $path start] [dict get $path end]]
}
set path_header [format "study: %-28s %7s %5s %4s %6s %6s %6s %6s %6s %6s  %s" path slack depth bufs cell wire launch capture \
  skew crpr "start -> end"]

# Find the worst setup path into each unit
puts "study: searching every endpoint"
set worst [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  if {[$end check_role] in {recovery removal}} {
    continue
  }
  set pin [plain [get_property $end endpoint]]
  if {[string first / $pin] < 0} {
    set unit "output ports"
  } else {
    set unit [study_unit [file dirname $pin]]
  }
  set slack [get_property $end slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $end]
  }
}
if {[dict size $worst] == 0} {
  study_fail "the timer found no constrained path"
}

# Report the worst path of each unit
puts "study: worst setup path of each unit, times in ns"
puts $path_header
foreach {unit pattern} [concat $study_units {"output ports" {} other {}}] {
  if {[dict exists $worst $unit]} {
    print_path $unit [lindex [dict get $worst $unit] 1]
  }
}
foreach {unit entry} $worst {
  puts "study: full report of the worst path of $unit"
  report_end [lindex $entry 1]
}

# Time each SRAM's read path and its input pins
set memories [lsort [lmap cell [get_cells -filter "ref_name == $SRAM_MASTER" *] {plain $cell}]]
if {[llength $memories] != 11} {
  study_fail "found [llength $memories] SRAMs, not 11"
}
puts "study: SRAM paths, worst setup slack in ns by pin group"
set groups {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
puts [format "study: %-5s %7s %7s %7s %7s %7s %7s %7s" sram read address data mask enable write read]
set sram_paths {}
foreach memory $memories {
  if {![regexp {\.u_([a-z]+[0-9])\.u_macro$} $memory -> short]} {
    study_fail "cannot name SRAM $memory"
  }
  set short [string toupper $short]
  set read [lindex [find_timing_paths -through [get_pins $memory/A_DOUT*] -path_delay max] 0]
  if {$read eq ""} {
    study_fail "no read path from $memory"
  }
  set slacks [list [format %.3f [get_property $read slack]]]
  lappend sram_paths "$short read" $read
  foreach group $groups {
    set pins [get_pins -quiet $memory/$group]
    if {[llength $pins] == 0} {
      study_fail "$memory has no pin $group"
    }
    set end [lindex [find_timing_paths -to $pins -path_delay max] 0]
    if {$end eq ""} {
      lappend slacks untimed
      continue
    }
    lappend slacks [format %.3f [get_property $end slack]]
    lappend sram_paths "$short [string trim $group *]" $end
  }
  puts [format "study: %-5s %7s %7s %7s %7s %7s %7s %7s" $short {*}$slacks]
}
puts $path_header
foreach {label end} $sram_paths {
  print_path $label $end
}

# Time the clock-gate enables
set enables [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "lib_pin_name == GATE"]
if {[llength $enables] == 0} {
  study_fail "no clock-gate enable pins"
}
set ends [find_timing_paths -to $enables -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set failing 0
foreach end $ends {
  if {[get_property $end slack] < 0} {
    incr failing
  }
}
puts [format "study: clock-gate enables: %d gates, %d timed, %d failing, worst five:" [llength $enables] [llength $ends] $failing]
puts $path_header
foreach end [lrange $ends 0 4] {
  print_path "gate enable" $end
}
report_end [lindex $ends 0]

# Time the pixel ports against their budgets
set budgets {input pix_in_* 3.5 output pix_out_* 3.1}
puts "study: pixel ports, internal time available (period less budget) and needed (available less slack)"
foreach {direction pattern budget} $budgets {
  if {$direction eq "input"} {
    set end [lindex [find_timing_paths -from [get_ports $pattern] -path_delay max] 0]
  } else {
    set end [lindex [find_timing_paths -to [get_ports $pattern] -path_delay max] 0]
  }
  if {$end eq ""} {
    study_fail "no timed path at $pattern"
  }
  set slack [get_property $end slack]
  set available [expr {$period - $budget}]
  puts [format "study: %-6s budget %.3f slack %7.3f available %6.3f needed %6.3f  %s -> %s" $direction $budget $slack \
    $available [expr {$available - $slack}] [plain [get_property $end startpoint]] [plain [get_property $end endpoint]]]
  report_end $end
}
