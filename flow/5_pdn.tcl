# Power grid

source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/4_pins.odb

# join cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, which are the block's supply pins
# The core grid has no Metal5. Straps parallel to the rails leave rails
# without a via up to TopMetal1 (PDN-0179), and Metal5 is the only signal
# layer that crosses the SRAM bands.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $TM1_STRAP_WIDTH \
  -pitch $TM1_STRAP_PITCH -offset $TM1_STRAP_OFFSET
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# cross the SRAM Metal4 supply pins with dense Metal5 straps
# Give the macro grid no halo. With one, the rail next to each SRAM edge
# loses its via up to TopMetal1 (PDN-0257).
define_pdn_grid -macro -name sram -cells $SRAM_MASTER -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $M5_SRAM_STRAP_WIDTH \
  -pitch $M5_SRAM_STRAP_PITCH -offset [expr {$M5_SRAM_STRAP_PITCH / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $results/5_pdn.odb
write_def $results/5_pdn.def
