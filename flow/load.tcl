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

# Read the resistance of each cut layer from the technology LEF, in ohms.
proc lef_cut_resistances {} {
  global TECH_LEF
  set resistances [dict create]
  set layer ""
  set cut 0
  set file [open $TECH_LEF]
  foreach line [split [read $file] \n] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^\s*END\s+(\w+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  return $resistances
}

# wire parasitics, barred cells, routing layers and their adjustments
proc set_layout_rules {{adjust 1}} {
  global PLATFORM_DIR DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS
  source $PLATFORM_DIR/setRC.tcl

  # The platform's script gives Via1 to Via4 a tenth of the technology LEF's
  # resistance, and the top vias a tenth too, while sign-off extracts with the
  # LEF's. Every cut layer takes the LEF's value, for the estimates and for
  # extraction alike.
  set resistances [lef_cut_resistances]
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $resistances $name]} {
      error "the technology LEF gives no resistance for $name"
    }
    set ohms [dict get $resistances $name]
    set_layer_rc -via $name -resistance [expr {$ohms / [sta::unit_scale resistance]}]
    if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
      error "$name holds [$layer getResistance] ohm after setting $ohms"
    }
    lappend cuts "$name $ohms"
  }
  puts "rules: cut resistances from the technology LEF in ohms: [join $cuts {, }]"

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

# Write a copy of a SPEF file with every capacitance scaled through its unit line
proc write_scaled_spef {source target scale} {
  set file [open $source]
  set text [read $file]
  close $file
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    error "$source has no unit line *C_UNIT 1 PF"
  }
  set file [open $target w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
}
