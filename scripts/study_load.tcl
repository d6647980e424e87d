# Study stage loader

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/study_units.tcl

# Stop with a message
proc study_fail {message} {
  puts "study: FAIL $message"
  exit 1
}

# Take a setting from the environment, or stop
proc study_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    study_fail "set $name"
  }
  return $::env($name)
}

# Take a file name from the environment and check that it is there
proc study_file {name} {
  set path [study_setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    study_fail "$name: no file at $path"
  }
  return $path
}

set study_stage [study_setting STUDY_STAGE]
if {$study_stage ni {place groute routed}} {
  study_fail "STUDY_STAGE must be place, groute or routed, not $study_stage"
}
set study_sdc [study_file STUDY_SDC]

# Sign-off times the routed layout with the flow platform's copy of the cell
# library (revision 0.1.3), while the flow repairs against the kit's (0.1.4).
# The routed stage reads the platform's copy so that its figures match
# sign-off's, and the earlier stages read the flow's own.
set study_corner slow
if {[info exists ::env(STUDY_CORNER)] && $::env(STUDY_CORNER) ne ""} {
  set study_corner $::env(STUDY_CORNER)
}
switch $study_corner {
  slow {
    set study_libraries $SLOW_LIB_FILES
    set platform_library $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  }
  fast {
    set study_libraries $FAST_LIB_FILES
    set platform_library $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  }
  default {
    study_fail "STUDY_CORNER must be slow or fast, not $study_corner"
  }
}
if {$study_stage eq "routed"} {
  lset study_libraries 0 $platform_library
}
foreach library $study_libraries {
  if {![file isfile $library]} {
    study_fail "no Liberty at $library"
  }
  puts "load: Liberty $library"
  read_liberty $library
}

# Read the stage
switch $study_stage {
  place -
  groute {
    set study_db [study_file STUDY_DB]
    puts "load: $study_stage database $study_db"
    read_db $study_db
  }
  routed {
    set study_def [study_file STUDY_DEF]
    set study_spef [study_file STUDY_SPEF]
    read_lef $TECH_LEF
    read_lef $SC_LEF
    read_lef $SRAM_LEF
    puts "load: routed layout $study_def"
    read_def $study_def
  }
}

# Read the parasitics ahead of the constraints too, because the port budgets
# take the mean clock arrival when the constraints are read.
switch $study_stage {
  place {
    set_layout_rules
    estimate_parasitics -placement
  }
  groute {
    set_layout_rules
    estimate_parasitics -global_routing
  }
  routed {
    puts "load: parasitics $study_spef"
    read_spef $study_spef
  }
}

# Take the budgets from the built tree after placement
if {$study_stage ne "place"} {
  set ::clock_tree_built 1
}
puts "load: constraints $study_sdc"
read_sdc $study_sdc
if {$study_stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics again after the constraints, because the timer keeps
# the reduced nets from the mean arrival's search and a later load would not
# reach them.
switch $study_stage {
  place {
    estimate_parasitics -placement
  }
  groute {
    estimate_parasitics -global_routing
  }
  routed {
    read_spef $study_spef
  }
}
