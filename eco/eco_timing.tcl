# Timing of the changed layout on extracted wires

source flow/settings.tcl
set layout $::env(ECO_LAYOUT)
set parasitics $::env(ECO_PARASITICS)
set corner $::env(CORNER)
set mode $::env(MODE)

# One corner a session, as sign-off times them. The parasitics and the constraints, with their
# budgets resolved from the mean clock arrivals, come from the hand-off views of this layout.
# Their extraction takes the technology LEF's cut resistances and the corner's capacitance scale.
foreach lib [dict get [list slow $SLOW_LIB_FILES fast $FAST_LIB_FILES] $corner] {
  read_liberty $lib
}
read_db $layout
read_spef $parasitics/${DESIGN_NAME}_$corner.spef
read_sdc $parasitics/${DESIGN_NAME}_${mode}_$corner.sdc

# worst paths of each check, then the worst slack with the new cells
set check [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -format full_clock_expanded -digits 3 -group_path_count 3
set worst [sta::worst_slack -$check]
puts [format "eco: %s %s slack at the %s corner %.3f ns" $mode [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst]

set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[string match {u_ring.second_*} [$inst getName]] || [string match {u_ring.move_*} [$inst getName]] \
      || [string match {u_ring.head_*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
if {![llength $pins]} {
  puts "eco: FAIL no new cells found in $layout"
  exit 1
}
set slacks [lmap pin [join $pins] {get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]}]
puts [format "eco: %s %s slack at the %s corner through the new cells %.3f ns" $mode \
  [expr {$check eq "max" ? "setup" : "hold"}] $corner [lindex [lsort -real $slacks] 0]]
