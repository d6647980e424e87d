# Clock insertion and skew

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl

# Stop with a message, so that make sees a failure.
proc fail {message} {
  puts "clock: FAIL $message"
  exit 1
}

foreach name {DEF CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set def $::env(DEF)
set corner $::env(CORNER)
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc [file dirname [info script]]/../constraints/sliven_wts_$mode.sdc

# corner libraries
set fast_libs [list \
  $PDK_DIR/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $PDK_DIR/libs.ref/sg13g2_sram/lib/${SRAM_MASTER}_fast_1p32V_m55C.lib]
switch $corner {
  slow {set libs $SLOW_LIB_FILES}
  fast {set libs $fast_libs}
  default {fail "CORNER is slow or fast, not $corner"}
}
foreach file [concat [list $def $sdc $TECH_LEF $SC_LEF $SRAM_LEF] $libs] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics at $spef"
}

# load the layout
puts "clock: reading $def at the $corner corner in $mode mode"
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
foreach lib $libs {
  read_liberty $lib
}
read_def $def
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  puts "clock: reading parasitics from $spef"
  read_spef $spef
  set parasitics "extracted"
} else {
  puts "clock: no SPEF, estimating parasitics from placement"
  set_layout_rules 0
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# list the macro masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Find the registers that the stream and ring ports reach through logic alone. Timing
# stops at register inputs and outputs, so the fan-out and fan-in end there.
set stream_inputs [get_ports {pix_in_* ring_in_*}]
set stream_outputs [get_ports {pix_out_* ring_out_*}]
set port_cells {}
foreach cell [get_fanout -from $stream_inputs -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $stream_outputs -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
puts "clock: [dict size $port_cells] cells on port paths"

# Take a register's latency midway between its early and late arrival, as the port
# budgets do, and give minimum, mean and maximum in ns.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

proc summary {label values} {
  lassign [spread $values] low mean high
  format "%-15s %6d  insertion %.3f / %.3f / %.3f ns, skew %.0f ps" \
    $label [llength $values] $low $mean $high [expr {1000.0 * ($high - $low)}]
}

set results {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]

  # sort the clock pins into registers, port registers and macros
  set registers {}
  set port_registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set value [latency $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
      lappend macros [list $pin $value]
    } else {
      lappend registers $value
    }
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_registers [list $pin $value [expr {[get_property $cell ref_name] in $macro_masters}]]
    }
  }
  if {[llength $registers] == 0} {
    fail "$name reaches no register"
  }

  # refuse a clock without a tree
  set register_cells {}
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    dict set register_cells [get_full_name $cell] 1
  }
  set direct 0
  foreach cell [get_fanout -from [get_property $clock sources] -levels 1 -only_cells -flat] {
    if {[dict exists $register_cells [get_full_name $cell]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    fail "$name has no clock tree: its port drives $direct registers directly"
  }

  # summarize the insertion of each group
  lassign [spread $registers] low mean high
  lappend results "clock: $name, $corner corner, $mode mode, period [format %g $period] ns"
  lappend results "clock:   [summary registers $registers]"
  if {[llength $macros] > 0} {
    lappend results "clock:   [summary macros [lmap entry $macros {lindex $entry 1}]]"
  }
  if {[llength $port_registers] == 0} {
    lappend results "clock:   no register on a port path"
    continue
  }
  lappend results "clock:   [summary {port registers} [lmap entry $port_registers {lindex $entry 1}]]"

  # Report the port register farthest from the register mean. The command's
  # timing check judges the port budgets; this only measures.
  set farthest -1.0
  foreach entry $port_registers {
    lassign $entry pin value macro
    set distance [expr {abs($value - $mean)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_line [format "%s %.3f ns, %.0f ps from the register mean" \
        [get_full_name $pin] $value [expr {1000.0 * $distance}]]
    }
  }
  lappend results "clock:   farthest port register $farthest_line"
}

# summary
puts "clock: parasitics $parasitics"
foreach line $results {
  puts $line
}
