# Stage figures

# worst slack and total negative slack of one corner and check
proc corner_slack {corner check} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
  return [list [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] [llength $paths]]
}

# print cells, utilization and slack at both corners
proc stage_figures {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {![$master isBlock]} {
      incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  puts [format "%s: cells %d, utilization %.1f %%" $stage $cells $utilization]
  foreach corner {slow fast} {
    lassign [corner_slack $corner max] setup_worst setup_total setup_count
    lassign [corner_slack $corner min] hold_worst hold_total hold_count
    puts [format "%s: %s setup WNS %.3f TNS %.3f (%d), hold WHS %.3f TNS %.3f (%d)" $stage $corner \
      $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
  }
}
