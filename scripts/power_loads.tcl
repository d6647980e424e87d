# Power of the loads at one corner

source flow/settings.tcl
set corner $::env(CORNER)
set libraries [dict get {
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ_platform {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
} $corner]
set cell_liberty $PDK_DIR/libs.ref/sg13g2_stdcell/lib/[lindex $libraries 0].lib
if {$corner eq "typ_platform"} {
  set cell_liberty $PLATFORM_DIR/lib/[lindex $libraries 0].lib
}

proc fail {message} {
  puts "power: FAIL $message"
  exit 1
}

# Load the cells and SRAMs of the corner
read_liberty $cell_liberty
read_liberty $PDK_DIR/libs.ref/sg13g2_sram/lib/${SRAM_MASTER}_[lindex $libraries 1].lib

# Read the routed layout with the corner's extracted wires
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(LAYOUT)
read_spef $::env(SPEF)
puts "power: $::env(LAYOUT) with parasitics from $::env(SPEF), $corner corner"

# Stop on a loaded net that has no parasitics. Only unloaded SRAM outputs and
# dangling cell outputs may go without wires.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  fail "no count in the parasitic annotation report"
}
set loaded {}
foreach line [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "unparsed line of the parasitic annotation report: $line"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded nets have no parasitics, for example [lindex $loaded 0]"
}
puts "power: $count drivers without parasitics, none of them loaded"

# Time with the functional constraints and the built clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Stop where the constraints' core clock is not the bench's period, since the activity is timed by the bench
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(PERIOD_NS)) > 1e-4} {
  fail "$::env(SDC) gives the core clock $period ns, the bench ran at $::env(PERIOD_NS) ns"
}
puts "power: constraints from $::env(SDC), core clock $period ns"

# Report each load in turn. Every activity file must annotate all pins that have
# activity, so that none keeps the activity of the load before.
foreach load $::env(LOADS) {
  set saif $::env(ACTIVITY_DIR)/${load}_pins.saif
  with_output_to_variable text [list read_saif -scope sliven_tb/dut $saif]
  if {![regexp {Annotated (\d+) pin activities} $text -> count]} {
    fail "no count of pins read from $saif"
  }
  with_output_to_variable text [list report_activity_annotation]
  if {![regexp -line {^saif\s+(\d+)$} $text -> annotated]} {
    fail "no count of annotated pins for $load"
  }
  if {$count != $annotated} {
    fail "$saif annotates $count pins of the $annotated that have activity"
  }
  set missing 0
  regexp -line {^unannotated\s+(\d+)$} $text -> missing
  puts "power: $load activity from $saif on $count pins, $missing pins without"

  # Give each group in one line. The design total is followed by the sequential,
  # combinational, clock, macro and pad groups, four figures each.
  report_power
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} {
    fail "the power figures have [llength $figures] entries, not 24"
  }
  foreach {group start} {total 0 registers 4 combinational 8 clock 12 sram 16 pad 20} {
    lassign [lrange $figures $start [expr {$start + 3}]] internal switching static sum
    dict set dynamic $group [expr {($internal + $switching) * 1000.0}]
    dict set leakage $group [expr {$static * 1000.0}]
    dict set total $group [expr {$sum * 1000.0}]
  }
  set cells [expr {[dict get $total registers] + [dict get $total combinational] + [dict get $total clock]}]
  set cell_leakage [expr {[dict get $leakage registers] + [dict get $leakage combinational] + [dict get $leakage clock]}]
  set sum [expr {$cells + [dict get $total sram] + [dict get $total pad]}]
  if {abs($sum - [dict get $total total]) > 1e-3 * [dict get $total total]} {
    fail [format "the groups of %s add up to %.4f mW, the design total is %.4f mW" $load $sum [dict get $total total]]
  }
  puts [format "POWER %s %s clock %.4f registers %.4f combinational %.4f leakage %.4f cells %.4f srams %.4f" \
    $load $corner [dict get $dynamic clock] [dict get $dynamic registers] [dict get $dynamic combinational] \
    $cell_leakage $cells [dict get $total sram]]
}
