# Layout picture

source [file dirname [info script]]/../flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(DEF)

# draw cells, macros and pins over the grid, without TopMetal1
save_image -width $::env(WIDTH) \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
