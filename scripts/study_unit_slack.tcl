# Setup slack by unit

source [file dirname [info script]]/study_load.tcl

set table [study_setting STUDY_TABLE]
set label [study_setting STUDY_LABEL]
set check setup
if {[info exists ::env(STUDY_CHECK)] && $::env(STUDY_CHECK) ne ""} {
  set check $::env(STUDY_CHECK)
}
set delays {setup max hold min}
if {![dict exists $delays $check]} {
  study_fail "STUDY_CHECK must be setup or hold, not $check"
}

# Find the worst path of every endpoint in each path group
puts "unit_slack: searching every endpoint for $check"
set ends [find_timing_paths -path_delay [dict get $delays $check] -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  study_fail "the timer found no constrained path"
}

# Keep each endpoint's worst slack over its groups. Recovery and removal
# checks at the reset pins are kept apart, since they are no data endpoints.
set worst [dict create]
set reset_count 0
set reset_worst ""
foreach end $ends {
  set slack [get_property $end slack]
  set role [$end check_role]
  if {$role in {recovery removal}} {
    incr reset_count
    if {$reset_worst eq "" || $slack < $reset_worst} {
      set reset_worst $slack
    }
    continue
  }
  set pin [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
  if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} {
    continue
  }
  set start [string map {\\ {}} [get_full_name [get_property $end startpoint]]]
  dict set worst $pin [list $slack $role $start]
}
if {[dict size $worst] == 0} {
  study_fail "no data endpoint among [llength $ends] paths"
}

# Sum the endpoints by unit, ports by their own name
set units [dict create]
set file [open $table w]
puts $file [join {endpoint unit check slack_ns startpoint} \t]
dict for {pin entry} $worst {
  lassign $entry slack role start
  if {[string first / $pin] < 0} {
    set unit "output ports"
  } else {
    set unit [study_unit [file dirname $pin]]
  }
  puts $file [join [list $pin $unit $role [format %.4f $slack] $start] \t]
  foreach key [list $unit design] {
    if {![dict exists $units $key]} {
      dict set units $key [dict create count 0 failing 0 tns 0.0 wns $slack end $pin]
    }
    dict set units $key count [expr {[dict get $units $key count] + 1}]
    if {$slack < 0} {
      dict update units $key record {
        dict incr record failing
        dict set record tns [expr {[dict get $record tns] + $slack}]
      }
    }
    if {$slack < [dict get $units $key wns]} {
      dict set units $key wns $slack
      dict set units $key end $pin
    }
  }
}
close $file

# Report the units in the list's order, then the rest
set order {}
foreach {unit pattern} $study_units {
  lappend order $unit
}
lappend order "output ports" other design
puts [format "unit_slack: %s, %s, %d endpoints, table %s" $label $check [dict size $worst] $table]
puts [format "unit_slack: %-26s %9s %10s %8s %9s  %s" unit "WNS (ns)" "TNS (ns)" failing endpoints "worst endpoint"]
foreach unit $order {
  if {![dict exists $units $unit]} {
    continue
  }
  set record [dict get $units $unit]
  puts [format "unit_slack: %-26s %9.3f %10.3f %8d %9d  %s" $unit [dict get $record wns] [dict get $record tns] \
    [dict get $record failing] [dict get $record count] [dict get $record end]]
}
if {$reset_count > 0} {
  puts [format "unit_slack: %-26s %9.3f %10s %8s %9d" "reset pins" $reset_worst "" "" $reset_count]
}
