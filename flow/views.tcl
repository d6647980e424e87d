# Hand-off views

source [file dirname [info script]]/settings.tcl
set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set work $views/work
set layout $::env(RESULTS_DIR)/final.odb

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

# Load one corner alone, so that every view holds that corner's own delays.
proc read_corner {corner} {
  global SLOW_LIB_FILES FAST_LIB_FILES DESIGN_NAME views layout
  foreach lib [dict get [list slow $SLOW_LIB_FILES fast $FAST_LIB_FILES] $corner] {
    read_liberty $lib
  }
  read_db $layout
  read_spef $views/${DESIGN_NAME}_$corner.spef
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Take the early and late clock arrival at every rising-edge register. Leave out
# macros and the cells that drive a clock (gates), as at_mean_arrival does.
proc register_arrivals {clock} {
  set name [get_name $clock]
  set head "($name ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f first last] == 2} {
      lappend early [expr {$first - $rise}]
      lappend late [expr {$last - $rise}]
    }
  }
  if {![llength $early]} {
    fail "no register of $name has a clock arrival"
  }
  list [mean $early] [mean $late] [llength $early]
}

# Write the setup and hold slack of every port, with and without the credit
# for clock paths that a port path shares with its reference register.
proc write_port_slacks {path} {
  set ports [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] {list [get_full_name $port] $port}]]
  set file [open $path w]
  foreach credit {1 0} {
    set ::sta_crpr_enabled $credit
    foreach pair $ports {
      lassign $pair name port
      puts $file "$credit $name [get_property $port slack_max] [get_property $port slack_min]"
    }
  }
  set ::sta_crpr_enabled 1
  close $file
}

proc read_port_slacks {path} {
  set slacks {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line credit port setup hold
    dict set slacks $credit $port [list $setup $hold]
  }
  close $file
  return $slacks
}

# A slack is a number where a path is timed, otherwise a word or a huge value.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc format_slack {value} {
  if {[timed $value]} {
    return [format %+.4f $value]
  }
  return "none"
}

# The first row of a Liberty table, and its second index from the template
proc table_row {library group template} {
  if {![regexp {values\("([^"]*)"} $group -> row]} {
    fail "no values in a $template table"
  }
  set loads {}
  regexp [format {lu_table_template\(%s\) \{[^\}]*index_2\("([^"]*)"} $template] $library -> loads
  list [split $row ,] [split $loads ,]
}

# value of a row at a load, between the two loads of the table that bracket it
proc at_load {row loads load} {
  for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {incr i} {}
  set x0 [lindex $loads [expr {$i - 1}]]
  set x1 [lindex $loads $i]
  set y0 [lindex $row [expr {$i - 1}]]
  set y1 [lindex $row $i]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Take the model's arcs of one pin at zero slew: setup and hold against clk,
# and the late and early clock-to-output at the given load.
proc model_arcs {library pin load} {
  set start [string first "pin(\"$pin\") \{" $library]
  if {$start < 0} {
    fail "the timing model has no pin $pin"
  }
  set end [string first "\n    pin(" $library [expr {$start + 1}]]
  set block [string range $library $start [expr {$end < 0 ? "end" : $end}]]
  set arcs {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] $block] \x01] 1 end] {
    regexp {timing_type : (\w+);} $group -> type
    if {$type eq "rising_edge"} {
      set type [expr {[string match "*sdf_cond*" $group] ? "early" : "late"}]
    }
    foreach {table edge template} [regexp -all -inline {(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{[^\}]*\}} $group] {
      lassign [table_row $library $table $template] row loads
      set value [expr {[string match cell_* $edge] ? [at_load $row $loads $load] : [lindex $row 0]}]
      dict lappend arcs $type $value
    }
  }
  return $arcs
}

# Take a port's rise and fall times from a timing report, as min:max pairs.
proc report_times {command port} {
  with_output_to_variable text [list $command -digits 6 $port]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    fail "no clk time at [get_full_name $port]"
  }
  list [list $rise_min $fall_min] [list $rise_max $fall_max]
}

if {$step eq "parasitics"} {
  read_db $layout

  # Give each cut layer the technology LEF's resistance. The database holds the
  # flow's wire estimates, a tenth of the LEF's for Via1 to Via4, and sign-off
  # extracts with the LEF's.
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
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "views: $layer $ohms ohm a cut"
    } elseif {[regexp {^\s*END\s+(\w+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file

  # extract with the nominal rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $views/${DESIGN_NAME}_typ.spef

  # The kit's extraction rules are nominal only. Scale every capacitance through
  # the SPEF's unit, by 1.12 at the slow corner and 0.88 at the fast one, as
  # sign-off does.
  set file [open $views/${DESIGN_NAME}_typ.spef]
  set text [read $file]
  close $file
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    fail "the nominal SPEF has no unit line *C_UNIT 1 PF"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $views/${DESIGN_NAME}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    puts "views: $corner parasitics with capacitance times $scale"
  }

} elseif {$step eq "constraints"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set source constraints/${DESIGN_NAME}_$mode.sdc
  read_corner $corner
  set ::clock_tree_built 1
  read_sdc $source
  set_propagated_clock [all_clocks]

  # mean arrival of each clock
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrivals $name [register_arrivals $clock]
    lassign [dict get $arrivals $name] early late count
    puts [format "views: %s %s %s mean arrival early %.4f ns, late %.4f ns, %d registers" \
      $mode $corner $name $early $late $count]
  }

  # Resolve the budgets in the source's own text. A -max input delay adds the
  # late arrival, a -min one the early arrival. A -max output delay takes off
  # the early arrival, a -min one the late arrival.
  set file [open $source]
  set lines [split [string trimright [read $file]] \n]
  close $file
  set clocks {}
  set body [list "[lindex $lines 0], $corner corner" "" \
    "# Written by make views from $source." \
    "# The port budgets count from the mean clock arrival at the registers, which" \
    "# is resolved here to numbers on the routed layout, with propagated clocks and" \
    "# the $corner corner's extracted parasitics. Each -max input delay adds the" \
    "# mean late arrival and each -min one the mean early arrival. Each -max output" \
    "# delay takes off the mean early arrival and each -min one the mean late one."]
  set propagate 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^source \S*sdc\.tcl$} $line]} {
      set propagate 1
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      dict set clocks $variable $clock
      lassign [dict get $arrivals $clock] early late count
      lappend body [format "# %s: early %.4f ns, late %.4f ns, mean of %d registers" $clock $early $late $count]
      continue
    }
    if {$propagate} {
      lappend body "set_propagated_clock \[all_clocks\]"
      set propagate 0
    }
    if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command variable side budget ports]} {
      set clock [dict get $clocks $variable]
      lassign [dict get $arrivals $clock] early late
      if {$command eq "set_input_delay"} {
        set value [expr {$budget + ($side eq "max" ? $late : $early)}]
      } else {
        set value [expr {$budget - ($side eq "max" ? $early : $late)}]
      }
      set line [format "%s -clock %s -%s %.4f %s" $command $clock $side $value $ports]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl|\{\*\}\$} $line]} {
      fail "$source: cannot resolve the line: $line"
    }
    lappend body $line
  }
  set file [open $views/${DESIGN_NAME}_${mode}_$corner.sdc w]
  puts $file [join $body \n]
  close $file
  puts "views: $mode $corner constraints written with plain budgets"

  write_port_slacks $work/slacks_${mode}_${corner}_source.txt

} elseif {$step eq "check"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set sdc $views/${DESIGN_NAME}_${mode}_$corner.sdc
  if {[info exists ::env(VIEW_SDC)]} {
    set sdc $::env(VIEW_SDC)
  }
  set slacks $work/slacks_[file rootname [file tail $sdc]].txt
  read_corner $corner
  read_sdc $sdc
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    fail "$sdc loads sign-off's at_mean_arrival"
  }
  write_port_slacks $slacks

  # Compare every port's slacks. Without the shared-path credit they must agree
  # within 2 ps, which leaves room for the source's reference register to sit a
  # little off the mean. With the credit an output keeps a shared part of the
  # tree with that register, which a plain number cannot give.
  set source [read_port_slacks $work/slacks_${mode}_${corner}_source.txt]
  set written [read_port_slacks $slacks]
  set worst_gap 0.0
  set groups {}
  foreach credit {1 0} {
    dict for {port slacks} [dict get $source $credit] {
      if {![dict exists $written $credit $port]} {
        fail "$port has no slack with the written constraints"
      }
      set group [regsub {\[\d+\]$} $port {}]
      foreach side {0 1} {
        set from [lindex $slacks $side]
        set to [lindex [dict get $written $credit $port] $side]
        if {[timed $from] != [timed $to]} {
          fail "$port: slack [format_slack $from] with the source, [format_slack $to] written"
        }
        if {![timed $from]} continue
        if {!$credit} {
          set worst_gap [expr {max($worst_gap, abs($to - $from))}]
        }
        foreach {key value} [list $credit,$side,from $from $credit,$side,to $to] {
          if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
            dict set groups $group $key $value
          }
        }
      }
    }
  }
  puts "views: $mode $corner worst slack of each port group, source / written, with and without the credit"
  foreach group [lsort -dictionary [dict keys $groups]] {
    set line [format "views: %s %s %-14s" $mode $corner $group]
    foreach side {0 1} label {setup hold} {
      foreach credit {1 0} {
        set pair {}
        foreach end {from to} {
          lappend pair [format_slack [expr {[dict exists $groups $group $credit,$side,$end] ? [dict get $groups $group $credit,$side,$end] : "none"}]]
        }
        append line "  $label [join $pair " / "]"
      }
    }
    puts $line
  }
  puts [format "views: %s %s largest slack change without the shared-path credit %.4f ns" $mode $corner $worst_gap]
  if {$worst_gap > 0.002} {
    fail "$sdc moves a port slack by more than 2 ps"
  }
  puts "views: $mode $corner written constraints give the source's port slacks"

} elseif {$step eq "model"} {
  set corner $::env(CORNER)
  set sdc $work/model_$corner.sdc
  read_corner $corner
  read_sdc $sdc
  write_timing_model -library_name ${DESIGN_NAME}_$corner $work/${DESIGN_NAME}_$corner.lib
  puts "views: $corner timing model written"

  # abstract and netlist once
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work/$DESIGN_NAME.lef
    write_verilog $views/$DESIGN_NAME.v
    puts "views: abstract and netlist written"
  }

  # Set the model's arcs at the pixel ports beside the block's own times there:
  # a setup time is the period less the latest required arrival, a hold time
  # the earliest one, and a clock-to-output the port's arrival.
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]} $text -> load]} {
    fail "$sdc has no load on all outputs"
  }
  set file [open $work/${DESIGN_NAME}_$corner.lib]
  set library [read $file]
  close $file
  set period [get_property [get_clocks clk] period]
  set report [open $work/ports_$corner.rpt w]
  puts $report [format "%-22s %-6s %9s %9s" port arc model block]
  foreach pair [lsort -dictionary -index 0 [lmap object [get_ports {pix_in_* pix_out_*}] {list [get_full_name $object] $object}]] {
    lassign $pair port object
    set arcs [model_arcs $library $port $load]
    if {![dict size $arcs]} continue
    if {[string match pix_in_* $port]} {
      lassign [report_times report_required $object] earliest latest
      set own [dict create \
        setup [expr {$period - [tcl::mathfunc::min {*}$latest]}] \
        hold [tcl::mathfunc::max {*}$earliest]]
      set model [dict create \
        setup [tcl::mathfunc::max {*}[dict get $arcs setup_rising]] \
        hold [tcl::mathfunc::max {*}[dict get $arcs hold_rising]]]
    } else {
      lassign [report_times report_arrival $object] earliest latest
      set own [dict create \
        late [tcl::mathfunc::max {*}$latest] \
        early [tcl::mathfunc::min {*}$earliest]]
      set model [dict create \
        late [tcl::mathfunc::max {*}[dict get $arcs late]] \
        early [tcl::mathfunc::min {*}[dict get $arcs early]]]
    }
    dict for {arc value} $model {
      puts $report [format "%-22s %-6s %9.4f %9.4f" $port $arc $value [dict get $own $arc]]
    }
  }
  close $report
  puts "views: $corner model arcs beside the block's own times in $work/ports_$corner.rpt"
}
