# Power of one load

source flow/settings.tcl
set netlist $::env(NETLIST)
set saif $::env(SAIF)
set corner $::env(CORNER)
set libraries [dict get {
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
} $corner]

# Load the cells and SRAMs of the corner
read_liberty $PDK_DIR/libs.ref/sg13g2_stdcell/lib/[lindex $libraries 0].lib
read_liberty $PDK_DIR/libs.ref/sg13g2_sram/lib/${SRAM_MASTER}_[lindex $libraries 1].lib

# Read the placed layout where there is one, for wire loads, else the bare netlist
set layout [file rootname $netlist].def
if {[file exists $layout]} {
  read_lef $TECH_LEF
  read_lef $SC_LEF
  read_lef $SRAM_LEF
  read_def $layout
  source $PLATFORM_DIR/setRC.tcl
  estimate_parasitics -placement
  puts "power: $layout with wire loads estimated from placement"
} else {
  read_verilog $netlist
  link_design $DESIGN_NAME
  puts "power: $netlist without wire loads"
}
read_sdc constraints/sliven_wts_func.sdc

# Annotate the activity of the load's own window
read_saif -scope sliven_tb/dut $saif
puts "power: activity from $saif, $corner corner"

# Report, and give the standard cells' share in one line
report_power
# Take the totals of the sequential, combinational and clock groups, which follow the design total.
set groups [sta::design_power [sta::cmd_scene]]
set cells [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
puts [format "POWER %s %s standard_cells_mw %.4f" $::env(LOAD) $corner [expr {$cells * 1000.0}]]
