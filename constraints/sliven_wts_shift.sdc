# Sliven-WTS scan shift mode

# core clock from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock from the tester
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Shift with every flop on its chain and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Hold both resets off, because scan_mode routes them straight to every flop and a reset would clear the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core chains 0 to 13
set core_in {}
set core_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 16.0 [get_ports $core_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_in]
set_output_delay {*}$core -max 16.0 [get_ports $core_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_out]

# ring chains 14 and 15
set ring_in {scan_in[14] scan_in[15]}
set ring_out {scan_out[14] scan_out[15]}
set_input_delay {*}$ring -max 16.0 [get_ports $ring_in]
set_input_delay {*}$ring -min 0.0 [get_ports $ring_in]
set_output_delay {*}$ring -max 16.0 [get_ports $ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports $ring_out]

# pixel streams, budgets as in functional mode
set_input_delay {*}$core -max 3.5 [get_ports pix_in_*]
set_input_delay {*}$core -min 0.0 [get_ports pix_in_*]
set_output_delay {*}$core -max 3.1 [get_ports pix_out_*]
set_output_delay {*}$core -min 0.0 [get_ports pix_out_*]

# register ring, budgets as in functional mode
set_input_delay {*}$ring -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# The tester runs the two clocks unrelated and no chain crosses between them. The functional
# crossings still stand in the netlist, so they are bounded by one shift period and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
