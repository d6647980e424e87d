# Sliven-WTS functional mode

# core clock
create_clock -name clk -period 6.667 [get_ports clk]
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
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# two-clock SRAM reads
foreach memory {u_line_buffer.u_lb0 u_line_buffer.u_lb1 u_line_buffer.u_lb2 u_line_buffer.u_lb3
                u_overlap_add.u_ps0 u_overlap_add.u_ps1 u_overlap_add.u_ps2
                u_reorder.u_rb0 u_reorder.u_rb1 u_reorder.u_rb2 u_reorder.u_rb3} {
  set read_clock [get_pins $memory.u_macro/A_CLK]
  set read_data [get_pins $memory.u_macro/A_DOUT*]
  # The macro's clock to output is longer than a period at the slow corner. Its read register takes A_DOUT
  # at the second edge after the read, and the SRAM sees no access in the clock between, so that A_DOUT holds
  # (both rules are asserted by the SRAM wrapper in simulation). Setup therefore has two periods.
  set_multicycle_path 2 -setup -from $read_clock -through $read_data
  # Hold stays at the launch edge, as for a one-period path.
  set_multicycle_path 1 -hold -from $read_clock -through $read_data
}

# The two clocks are asynchronous. Every crossing ends in a synchronizer or in a staging field held
# still by the copy handshake, so it is bounded by one core period instead of timed, and has no hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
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
