# Layout picture

source [file dirname [info script]]/../flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(DEF)

# draw cells, macros and pins over the grid, without TopMetal1
# AREA, if set, is a window {x0 y0 x1 y1} in um.
set window {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set window [list -area $::env(AREA)]
}
save_image -width $::env(WIDTH) {*}$window \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
