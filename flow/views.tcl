# Hand-off views

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set work $views/work
set layout $::env(RESULTS_DIR)/final.odb

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

# Load one corner alone, so that every view holds that corner's own delays.
# The constraints are written and checked in OpenROAD, the timer that sign-off
# reads them with, which takes the layout as DEF.
proc read_corner {corner} {
  global SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF SRAM_LEF DESIGN_NAME views layout step
  foreach lib [dict get [list slow $SLOW_LIB_FILES fast $FAST_LIB_FILES] $corner] {
    read_liberty $lib
  }
  if {$step in {constraints check}} {
    foreach lef [list $TECH_LEF $SC_LEF $SRAM_LEF] {
      read_lef $lef
    }
    read_def [file rootname $layout].def
  } else {
    read_db $layout
  }
  read_spef $views/${DESIGN_NAME}_$corner.spef
}

# Find the register that the port budgets count from. Sign-off's at_mean_arrival
# takes every rising-edge register but blocks (the SRAMs, by their LEF class)
# and the cells that drive a clock (gates), averages each one's early and late
# arrival, and picks the register whose average lies nearest the mean of them
# all, the first name in sorted order on a tie. Nine decimals keep every arrival
# that the timer holds apart.
proc reference_register {clock} {
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set name [get_name $clock]
  set head "($name ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $blocks} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    with_output_to_variable text [list report_arrival -digits 9 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend registers [get_full_name $pin] [expr {$early - $rise}] [expr {$late - $rise}]
    }
  }
  set count [expr {[llength $registers] / 3}]
  if {!$count} {
    fail "no register of $name has a clock arrival"
  }

  # means of the early, late and average arrivals
  set early_sum 0.0
  set late_sum 0.0
  set average_sum 0.0
  foreach {pin early late} $registers {
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    set average_sum [expr {$average_sum + ($early + $late) / 2}]
  }
  set mean [expr {$average_sum / $count}]

  # nearest register
  set best {}
  foreach {pin early late} $registers {
    set offset [expr {abs(($early + $late) / 2 - $mean)}]
    if {$best eq "" || $offset < [lindex $best 0] || ($offset == [lindex $best 0] && [string compare $pin [lindex $best 1]] < 0)} {
      set best [list $offset $pin $early $late]
    }
  }
  lassign $best offset pin early late
  dict create reference $pin early $early late $late count $count \
    mean_early [expr {$early_sum / $count}] mean_late [expr {$late_sum / $count}]
}

# Write the setup and hold slack of every port that has a budget, with and
# without the credit for clock paths that a port path shares with its reference
# register. Leave out a port that no path passes (the unread TDATA bits), whose
# slack the timer gives as the budget alone.
proc write_port_slacks {path budgets} {
  set names {}
  set file [open $budgets]
  foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] eq "port" && [lindex $line 1] ni $names} {
      lappend names [lindex $line 1]
    }
  }
  close $file
  set ports {}
  foreach name [lsort -dictionary $names] {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    if {[llength $ends]} {
      lappend ports $name $port
    }
  }
  set file [open $path w]
  foreach credit {1 0} {
    set ::sta_crpr_enabled $credit
    foreach {name port} $ports {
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

  # Give each cut layer the technology LEF's resistance, which sign-off
  # extracts with. The flow's stages set it too, but a database written by an
  # older flow holds a tenth of it for Via1 to Via4.
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "views: $layer $ohms ohm a cut"
  }

  # extract with the nominal rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $views/${DESIGN_NAME}_typ.spef

  # The kit's extraction rules are nominal only. Scale every capacitance through
  # the SPEF's unit, by 1.12 at the slow corner and 0.88 at the fast one, as
  # sign-off does.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[catch {write_scaled_spef $views/${DESIGN_NAME}_typ.spef $views/${DESIGN_NAME}_$corner.spef $scale} message]} {
      fail $message
    }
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

  # reference register of each clock
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [reference_register $clock]
    dict set arrivals $name $found
    dict with found {
      puts [format "views: %s %s %s mean arrival early %.4f ns, late %.4f ns, %d registers" \
        $mode $corner $name $mean_early $mean_late $count]
      puts [format "views: %s %s %s reference %s, early %.4f ns, late %.4f ns" \
        $mode $corner $name $reference $early $late]
    }
  }

  # Resolve the budgets in the source's own text. A -max input delay adds the
  # reference register's late arrival and a -min one its early arrival. The
  # timer reads an output's reference the same way, so a -max output delay
  # takes off the late arrival and a -min one the early arrival. The router's
  # own timer reads an output's reference the other way round, which is why
  # these steps run in OpenROAD.
  set file [open $source]
  set lines [split [string trimright [read $file]] \n]
  close $file
  set clocks {}
  set body [list "[lindex $lines 0], $corner corner" "" \
    "# Written by make views from $source." \
    "# The port budgets count from the clock arrival at one register, the one whose" \
    "# arrival lies nearest the mean of all registers of its clock, as in sign-off." \
    "# They are resolved here to numbers on the routed layout, with propagated" \
    "# clocks and the $corner corner's extracted parasitics. Each -max input delay" \
    "# adds that register's late arrival and each -min one its early arrival. Each" \
    "# -max output delay takes off the late arrival and each -min one the early one."]
  set budgets {}
  set propagate 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^source \S*sdc\.tcl$} $line]} {
      if {[string match "#*" [lindex $body end]]} {
        lset body end "# budgets from the reference registers"
      }
      set propagate 1
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      dict set clocks $variable $clock
      dict with arrivals $clock {
        lappend body "# $clock counts from $reference" [format \
          "# at early %.4f ns and late %.4f ns, against means of %.4f ns and %.4f ns over %d registers" \
          $early $late $mean_early $mean_late $count]
        lappend budgets [join [list reference $clock $reference $early $late $mean_early $mean_late $count]]
      }
      continue
    }
    if {$propagate} {
      lappend body "set_propagated_clock \[all_clocks\]"
      set propagate 0
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\w+)\]$} $line -> side value clock]} {
      lappend budgets [join [list uncertainty $clock $side $value]]
    }
    if {[regexp {^set_timing_derate -(early|late) (\S+) -cell_delay$} $line -> side value]} {
      lappend budgets [join [list derate $side $value]]
    }
    if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command variable side budget ports]} {
      set clock [dict get $clocks $variable]
      set early [dict get $arrivals $clock early]
      set late [dict get $arrivals $clock late]
      set arrival [expr {$side eq "max" ? $late : $early}]
      if {$command eq "set_input_delay"} {
        set direction input
        set value [expr {$budget + $arrival}]
      } else {
        set direction output
        set value [expr {$budget - $arrival}]
      }
      set line [format "%s -clock %s -%s %.4f %s" $command $clock $side $value $ports]
      foreach port [uplevel #0 [list subst $ports]] {
        lappend budgets [join [list port [get_full_name $port] $clock $direction $side $budget [format %.4f $value]]]
      }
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

  # Keep each port's budget and written delay, each clock's period and
  # uncertainty, and the cell derates.
  foreach clock [all_clocks] {
    lappend budgets [join [list period [get_name $clock] [get_property $clock period]]]
  }
  set file [open $work/budgets_${mode}_$corner.txt w]
  puts $file [join $budgets \n]
  close $file

  write_port_slacks $work/slacks_${mode}_${corner}_source.txt $work/budgets_${mode}_$corner.txt

} elseif {$step eq "check"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set sdc $views/${DESIGN_NAME}_${mode}_$corner.sdc
  if {[info exists ::env(VIEW_SDC)]} {
    set sdc $::env(VIEW_SDC)
  }
  set slacks $work/slacks_[file rootname [file tail $sdc]].txt
  read_corner $corner
  puts "views: reading $sdc"
  read_sdc $sdc
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    fail "$sdc loads sign-off's at_mean_arrival"
  }
  write_port_slacks $slacks $work/budgets_${mode}_$corner.txt

  # Compare every port's slacks. Without the shared-path credit they must agree
  # within 0.5 ps, five steps of the written budgets' last digit, so that a
  # budget a picosecond off fails. With the credit an output keeps a shared part
  # of the tree with the reference register, which a plain number cannot give.
  set source [read_port_slacks $work/slacks_${mode}_${corner}_source.txt]
  set written [read_port_slacks $slacks]
  if {![dict exists $source 0] || [dict size [dict get $source 0]] != [dict size [dict get $written 0]]} {
    fail "the source and the written constraints time different ports"
  }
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
  if {$worst_gap > 0.0005} {
    fail "$sdc moves a port slack by more than 0.5 ps"
  }
  puts "views: $mode $corner written constraints give the source's port slacks"

} elseif {$step eq "model"} {
  set corner $::env(CORNER)
  set sdc $work/model_$corner.sdc
  read_corner $corner
  read_sdc $sdc
  write_timing_model -library_name ${DESIGN_NAME}_$corner $work/${DESIGN_NAME}_$corner.lib
  puts "views: $corner timing model written"

  # Resolve the functional budgets once more from the reference registers'
  # arrivals in this session. The model's arcs count from a clock pin with no
  # driving cell, so the comparison of views judges them against these.
  set file [open $work/budgets_func_$corner.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  set arrivals {}
  foreach line $lines {
    if {[lindex $line 0] eq "reference"} {
      lassign $line kind clock register
      with_output_to_variable text [list report_arrival -digits 9 [get_pins [string map {[ \\[ ] \\]} $register]]]
      if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        fail "no arrival of $clock at $register"
      }
      dict set arrivals $clock [list $early $late]
      puts [format "views: %s model reference %s, early %.4f ns, late %.4f ns" $corner $clock $early $late]
    }
  }
  set model_budgets {}
  foreach line $lines {
    if {[lindex $line 0] eq "port"} {
      lassign $line kind port clock direction side budget
      lassign [dict get $arrivals $clock] early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set value [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
      set line [join [list $kind $port $clock $direction $side $budget [format %.4f $value]]]
    }
    lappend model_budgets $line
  }
  set file [open $work/model_budgets_$corner.txt w]
  puts $file [join $model_budgets \n]
  close $file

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
