# Picture of the changed nets

source [file dirname [info script]]/../flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(DEF)

# mark the nets of the change and the spare gates that it uses
set names [open $::env(NETS)]
foreach line [split [read $names] \n] {
  if {[llength $line] > 0} {
    select -type Net -name [lindex $line end] -highlight 0
  }
}
close $names
select -type Inst -name spare_west_5_* -highlight 1

# draw the area with the layers that the change keeps left out
save_image -width $::env(WIDTH) -area $::env(AREA) \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
