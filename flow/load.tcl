# Stage set-up

# Liberty at the slow and fast corners
proc read_both_corners {} {
  global SLOW_LIB_FILES FAST_LIB_FILES
  define_corners slow fast
  foreach lib $SLOW_LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
  }
}

# wire parasitics, barred cells, routing layers and their adjustments
proc set_layout_rules {{adjust 1}} {
  global PLATFORM_DIR DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS
  source $PLATFORM_DIR/setRC.tcl
  set_dont_use $DONT_USE_CELLS
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  if {$adjust} {
    foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

# Free the shift controls for hold repair, so that it also sees each flop's
# path to the next on its chain and from the chain inputs, which shift mode
# times at the same edges.
proc repair_hold_with_scan {} {
  global SCAN_SHIFT_PORTS SCAN_REPAIR_SDC HOLD_SLACK_MARGIN
  unset_case_analysis [get_ports $SCAN_SHIFT_PORTS]
  read_sdc $SCAN_REPAIR_SDC
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
  set_case_analysis 0 [get_ports $SCAN_SHIFT_PORTS]
}
