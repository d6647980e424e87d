# Always-clocked part of the clk tree

source flow/settings.tcl
source flow/load.tcl

proc fail {message} {
  puts "idle_tree: FAIL $message"
  exit 1
}

# Read the layout with sign-off's Liberty revision at typical
read_liberty $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $PDK_DIR/libs.ref/sg13g2_sram/lib/${SRAM_MASTER}_typ_1p20V_25C.lib
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/sliven_wts_func.sdc
set_propagated_clock [all_clocks]
set_layout_rules
estimate_parasitics -placement
puts "idle_tree: $::env(LAYOUT) on the placement estimate, typical corner"
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

# Walk clk from its port down to the clock gates, flip-flops and SRAMs. A
# buffer is a leaf when it drives a sink, a chain stage when it drives one
# or two buffers and nothing else, and a trunk buffer otherwise.
set root [$block findNet clk]
if {$root eq "NULL"} {
  fail "no net clk"
}
set nets [list $root]
set roles {leaf {} chain {} trunk {}}
set sinks {gates 0 flops 0 srams 0}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set out [output_net $inst]
      set driven {buffers 0 sinks 0}
      foreach load [$out getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          dict incr driven buffers
        } else {
          dict incr driven sinks
        }
      }
      if {[dict get $driven sinks] > 0} {
        set role leaf
      } elseif {[dict get $driven buffers] <= 2} {
        set role chain
      } else {
        set role trunk
      }
      dict lappend roles $role [$inst getName]
      lappend nets $out
    } elseif {$master eq "sg13g2_slgcp_1"} {
      dict incr sinks gates
    } elseif {[$inst isBlock]} {
      dict incr sinks srams
    } elseif {[$iterm isClocked]} {
      dict incr sinks flops
    } else {
      fail "clk reaches [$inst getName] ($master) on a pin that is no clock"
    }
  }
}

# Sum the power of a list of cells, their output nets' switching included
proc cell_power {names} {
  if {![llength $names]} {
    return 0.0
  }
  with_output_to_variable text [list report_power -instances [get_cells $names] -digits 6]
  set total 0.0
  set rows 0
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
      set total [expr {$total + [lindex $line 3]}]
      incr rows
    }
  }
  if {$rows != [llength $names]} {
    fail "the power report gives $rows of [llength $names] cells"
  }
  return [expr {$total * 1000.0}]
}

# Report the sinks, then each role and the whole
puts [format "idle_tree: ahead of the gates clk reaches %d clock gates, %d flip-flops and %d SRAMs" \
  [dict get $sinks gates] [dict get $sinks flops] [dict get $sinks srams]]
set all {}
foreach role {leaf chain trunk} {
  set names [dict get $roles $role]
  lappend all {*}$names
  puts [format "idle_tree: %-5s %4d buffers %7.3f mW" $role [llength $names] [cell_power $names]]
}
puts [format "idle_tree: IDLE TREE %d buffers %.3f mW" [llength $all] [cell_power $all]]
