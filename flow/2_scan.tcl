# Scan flop swap

source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]

# replace every flop by its scan twin under the same name
# Each scan input is tied to the flop's own output for now, so the function is
# unchanged in either value of scan_en until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $SCAN_TWINS $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $SCAN_TWINS $master_name]] $name]
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  foreach output {Q Q_N D} {
    if {[dict exists $connections $output]} {
      [$twin findITerm SCD] connect [dict get $connections $output]
      break
    }
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan twins"

write_db $results/2_scan.odb
write_def $results/2_scan.def
