# Picture of the changed area

source flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $::env(DEF)

# mark the cells that the change added, then draw the area with the signal wires above Metal2 left out
foreach pattern {u_ring.second_* u_ring.move_* u_ring.head_* u_ring.capture_load_next* u_ring.buffer_valid_next*
    u_ring.write_lost_kept* u_ring.write_lost_next* u_ring.u_second_gate* u_ring.hold_pad*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -width $::env(WIDTH) -area $::env(AREA) \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
