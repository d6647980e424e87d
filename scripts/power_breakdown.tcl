# Power of every instance

source flow/settings.tcl

proc fail {message} {
  puts "power_breakdown: FAIL $message"
  exit 1
}

foreach name {LAYOUT SPEF LIBERTY SRAM_LIBERTY ACTIVITY OUT} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
  if {$name ne "OUT" && $::env($name) ne "none" && ![file exists $::env($name)]} {
    fail "no $name $::env($name)"
  }
}

# Load one Liberty revision with the SRAM's typical view
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIBERTY)
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
if {$::env(LAYOUT) eq "none"} {
  read_verilog $::env(NETLIST)
  link_design $DESIGN_NAME
} else {
  read_def $::env(LAYOUT)
}
if {$::env(SPEF) ne "none"} {
  read_spef $::env(SPEF)
} elseif {$::env(LAYOUT) ne "none"} {
  source $PLATFORM_DIR/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/sliven_wts_func.sdc
set_propagated_clock [all_clocks]
puts "power_breakdown: $::env(LAYOUT), wires $::env(SPEF), cells $::env(LIBERTY)"

# Apply the activity, a SAIF of the bench's top or an activity script that annotates pins itself
set activity $::env(ACTIVITY)
if {[file extension $activity] eq ".saif"} {
  with_output_to_variable text [list read_saif -scope sliven_tb/dut $activity]
  if {![regexp {Annotated (\d+) pin activities} $text -> count]} {
    fail "no count of pins read from $activity"
  }
} else {
  namespace eval ::so {}
  source $activity
}
with_output_to_variable text [list report_activity_annotation]
puts $text
puts "power_breakdown: activity from $activity"

# Keep the registers apart, with their data pins
set registers {}
set data_pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match "sg13g2_*df*" $master]} {
    lappend registers $inst
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction != input"] {
      lappend data_pins $pin
    }
    foreach name {D SCD SCE RESET_B} {
      set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"]
      if {[llength $pin]} {
        lappend data_pins $pin
      }
    }
  }
}
puts "power_breakdown: [llength $registers] registers"
if {[llength $registers] == 0} {
  fail "no registers found"
}

# Write each instance's internal, switching and leakage power in watts
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal\tswitching\tleakage\tclock_internal"
set scene [sta::cmd_scene]
set powers [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set powers $name [list [get_property $inst ref_name] {*}[lrange [sta::instance_power $inst $scene] 0 2]]
}

# Quiet every register's data pins, so that its internal power is that of its clock pin alone
set_power_activity -pins $data_pins -activity 0 -duty 0
set clock_only [dict create]
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set clock_only $name [lindex [sta::instance_power $inst $scene] 0]
}
dict for {name figures} $powers {
  set clock_internal 0
  if {[dict exists $clock_only $name]} {
    set clock_internal [dict get $clock_only $name]
  }
  puts $table [join [list $name {*}$figures $clock_internal] \t]
}
close $table
puts "power_breakdown: [dict size $powers] instances in $::env(OUT)"
