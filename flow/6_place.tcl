# Placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl
set results $::env(RESULTS_DIR)

read_db $results/5_pdn.odb
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
set_layout_rules

# spread the cells
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Put every SRAM's read registers beside its data pins
# A_DOUT drives at most 64 fF, so each read register stands at its pin and
# drives the wire to its loads itself. With two-clock reads no path pulls
# them there any more, and the placer left some hundreds of um away. Global
# placement may already have put a buffer between pin and register: it moves
# along, and joins the line-buffer channel's fence where the register is in it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $SRAM_MASTER} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - round($MACRO_HALO * $dbu) - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + round($MACRO_HALO * $dbu) + $row_height}]
    }
    set loads {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $sram || ![$load isInputSignal] || [lsearch -exact $loads $inst] >= 0} {
          continue
        }
        lappend loads $inst
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    set group "NULL"
    foreach inst $loads {
      if {[$inst getGroup] ne "NULL"} {
        set group [$inst getGroup]
      }
    }
    foreach inst $loads {
      $inst setLocation $x $y
      if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      incr moved
    }
  }

  # Keep the later stages' repairs off the data pins' nets. The placement stage's
  # own repair still hangs a buffer on about one in forty of them, some 55 um
  # from the pin, but without this the routed trial of run r17 missed by
  # 3.12 ns in place of 2.54 ns after detailed routing.
  set_dont_touch [get_nets -of_objects [get_pins [$sram getName]/A_DOUT*]]
}
puts "place: $moved read registers and their buffers moved beside their SRAM pins"

# add the spare-cell clusters, which legalization then takes in
puts "place: spare cells"
source [file dirname [info script]]/spare_cells.tcl

# buffer the ports and repair slew, capacitance and fanout
puts "place: design repair"
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# repair setup at the slow corner
puts "place: timing repair"
estimate_parasitics -placement
repair_timing -setup -repair_tns $TNS_END_PERCENT
detailed_placement
check_placement

# report area and slow-corner timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3

write_db $results/6_place.odb
write_def $results/6_place.def
write_verilog $results/6_place.v

# route globally for the congestion report only
puts "place: global route for congestion"
global_route -congestion_report_file $results/6_place_congestion.rpt -allow_congestion -verbose
