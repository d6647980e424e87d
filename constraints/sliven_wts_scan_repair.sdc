# Sliven-WTS scan chain inputs for hold repair in the flow

# The flow repairs hold with the functional constraints and the scan controls
# freed, so that it sees the shift paths too. This gives the chain inputs the
# shift mode's minimum budget, chains 14 and 15 on the ring clock; functional mode
# holds these ports constant, so the budgets change nothing there.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_in {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
}
set_input_delay {*}$core -min 0.0 [get_ports $core_in]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[14] scan_in[15]}]
