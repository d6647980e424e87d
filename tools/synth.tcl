# Sliven-WTS synthesis

lassign $argv out constraints
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set_thread_count 8
file mkdir $out

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib

# Read the technology LEF, because the library's wire load model more than doubles a block this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Bar scan flops (swapped in after the floorplan), latches, delay cells, tri-states and layout cells.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Keep every register under its RTL name, for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# sources and functional constraints
read_rtl -top sliven_wts {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# map and write
synthesize -stages $out/stages
write_netlist $out/sliven_wts.v

# worst paths
report_results
report_checks -path_count 10 -group_path_count 10 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# count flops, clock gates and macros
set cells [get_cells *]
set area 0.0
set macro_area 0.0
set flops 0
set gates 0
set macros 0
foreach cell $cells {
  set cell_area [get_property $cell area]
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_memory]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
  } elseif {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
    incr gates
  }
}
foreach register [all_registers -edge_triggered -cells] {
  if {![get_property $register is_memory]} {
    incr flops
  }
}

# write the summary
set summary [open $out/summary.txt w]
puts $summary [format "%-26s %12d" "cells" [llength $cells]]
puts $summary [format "%-26s %12d" "flip-flops" $flops]
puts $summary [format "%-26s %12d" "clock gates" $gates]
puts $summary [format "%-26s %12d" "SRAMs" $macros]
puts $summary [format "%-26s %12.0f" "standard-cell area (um2)" [expr {$area - $macro_area}]]
puts $summary [format "%-26s %12.0f" "total area (um2)" $area]
close $summary
report_cell_usage -flat > $out/cells.rpt
