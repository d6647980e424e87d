# Sliven-WTS functional mode

# core clock
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off, so that the reset synchronizers stay in the path and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# pixel streams
set_input_delay {*}$core -max 3.5 [get_ports pix_in_*]
set_input_delay {*}$core -min 0.0 [get_ports pix_in_*]
set_output_delay {*}$core -max 3.1 [get_ports pix_out_*]
set_output_delay {*}$core -min 0.0 [get_ports pix_out_*]

# register ring
set_input_delay {*}$ring -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Both resets are asserted asynchronously and reach only their own synchronizer, whose output is timed in
# its domain. Bound the wire to it by one period of its clock and leave the release to the synchronizer.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The two clocks are asynchronous. Every crossing ends in a synchronizer or in a staging field held
# still by the copy handshake, so it is bounded by one core period instead of timed, and has no hold check.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold the chain inputs still, because every scan mux selects D here and they carry nothing.
set_case_analysis 0 [get_ports scan_in*]

# chain outputs, chains 14 and 15 on the ring clock
set core_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_out "scan_out\[$chain\]"
}
set_output_delay {*}$core -max 3.1 [get_ports $core_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_out]
set_output_delay {*}$ring -max 3.1 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[14] scan_out[15]}]
