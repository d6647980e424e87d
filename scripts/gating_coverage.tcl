# Clock-gating coverage

set netlist build/synth/sliven_wts.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set least_share 0.90
set most_per_gate 64
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# load the netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design sliven_wts
puts "gating: read $netlist"

# collect the flip-flops
set flops {}
foreach register [all_registers -edge_triggered -cells] {
  if {![get_property $register is_memory]} {
    dict set flops [get_full_name $register] 1
  }
}

# Follow a clock net through tree buffers and inverters and count the flip-flops it clocks.
proc clocked_flops {driver} {
  global flops
  set count 0
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr count [clocked_flops [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[dict exists $flops [get_full_name $cell]]} {
      incr count
    }
  }
  return $count
}

# count the flip-flops behind each gate
set gated 0
set gates 0
set crowded {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set count [clocked_flops [get_pins -of_objects $gate -filter "direction == output"]]
  incr gated $count
  incr gates
  if {$count > $most_per_gate} {
    lappend crowded [list [get_full_name $gate] $count]
  }
}

# report and judge
set total [dict size $flops]
if {$total == 0} {
  puts "gating: FAIL, no flip-flops in $netlist"
  exit 1
}
set share [expr {double($gated) / $total}]
puts [format "gating: %d of %d flip-flops behind %d clock gates (%.1f%%)" $gated $total $gates [expr {100.0 * $share}]]
foreach entry $crowded {
  puts [format "gating: %s clocks %d flip-flops, over %d" {*}$entry $most_per_gate]
}
if {$share < $least_share || [llength $crowded] > 0} {
  puts [format "gating: FAIL, at least %.0f%% behind gates and at most %d a gate" [expr {100.0 * $least_share}] $most_per_gate]
  exit 1
}
puts "gating: PASS"
