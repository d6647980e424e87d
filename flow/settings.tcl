# Flow settings

# design and kit
set DESIGN_NAME sliven_wts
set PDK_DIR $::env(PDK_ROOT)/ihp-sg13g2
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the flow platform's LEF views, which sign-off reads the layout with. The
# kit's technology LEF names its via rules otherwise, so a grid made with it
# does not load there (ODB-0167).
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set SRAM_MASTER RM_IHPSG13_1P_512x64_c2_bm_bist
set SRAM_LEF $PLATFORM_DIR/lef/$SRAM_MASTER.lef
set SLOW_LIB_FILES [list \
  $PDK_DIR/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $PDK_DIR/libs.ref/sg13g2_sram/lib/${SRAM_MASTER}_slow_1p08V_125C.lib]
set FAST_LIB_FILES [list \
  $PDK_DIR/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $PDK_DIR/libs.ref/sg13g2_sram/lib/${SRAM_MASTER}_fast_1p32V_m55C.lib]
set PLACE_SITE CoreSite

# floorplan
# The outline is the area that the chip reserves for the block, 1.5 widths
# tall. Release 1.4 takes it a tenth below the 62% outline of releases 1.0 to
# 1.3, which puts the design with its spare cells at about 69.4% of the core.
# Release 2.0's stages for 150 MHz raise that to about 71.4% in the same outline.
set DIE_WIDTH 1896.96
set DIE_HEIGHT 2846.34
set UTILIZATION_TARGET 71.4
set CORE_MARGIN_X 10.08
set CORE_MARGIN_Y 11.34
# The 34 scan pins on the south edge must stay west of the SRAM column.
set WEST_COLUMN_MIN 225
set TRACK_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42

# scan twins, flop to scan flop of the same drive
set SCAN_TWINS {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set SCAN_ENABLE_PORT scan_en
# ports that the functional constraints hold still and that shift moves
set SCAN_SHIFT_PORTS {scan_en scan_in*}
# the chain inputs' budgets for that repair
set SCAN_REPAIR_SDC constraints/sliven_wts_scan_repair.sdc

# macros
set MACRO_CHANNEL 100
# PS1 and PS2 face each other across their channel, and the overlap-add's read
# multiplexer sits in it beside both sets of pins. At 100 um global route
# overflowed there by about 30 horizontal tracks; 160 um leaves none.
set PS_CHANNEL 160
set MACRO_HALO 4
# The gap between the SRAM columns is the only way for Metal2 and Metal4 to
# cross an SRAM band, so it is kept free of cells as a routing channel, also
# across the channels between the SRAM rows. At 70 um it carries the vertical
# wires of the line-buffer and reorder channels and leaves a west column of
# 237 um.
set MACRO_COLUMN_GAP 70
set BAND_MOUTH_DEPTH 15
set BAND_MOUTH_DENSITY 50

# pins
set IO_PLACER_H Metal3
set IO_PLACER_V Metal4
set PIN_PITCH 5.04

# power grid
set RAIL_WIDTH 0.44
set TM1_STRAP_WIDTH 2.2
set TM1_STRAP_PITCH 75.6
set TM1_STRAP_OFFSET 13.6
set M5_SRAM_STRAP_WIDTH 1.8
set M5_SRAM_STRAP_PITCH 20.16
set PDN_CHANNEL_STACK_EVERY 2

# placement
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set PLACE_DENSITY 0.70
# The last global-route overflow sat on vertical edges at SRAM corners and in
# the column gap, where detailed routing found free tracks, so the vertical
# layers keep a smaller reserve than the horizontal ones.
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.25 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set TNS_END_PERCENT 100

# spare cells
# Every cluster holds the same gates and flops, with each input on a tie cell
# and each output open, so that a later change can be made in metal alone.
# One cluster stands about every SPARE_PITCH um in each region, which gives
# about one percent of the cells.
set SPARE_PREFIX spare_
set SPARE_CLUSTER {
  sg13g2_nand2_1 5 sg13g2_nor2_1 5 sg13g2_inv_1 5 sg13g2_buf_2 4
  sg13g2_and2_1 3 sg13g2_or2_1 3 sg13g2_a21oi_1 3 sg13g2_o21ai_1 3
  sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_sdfrbpq_1 2
}
set SPARE_TIE_CELL sg13g2_tielo
set SPARE_PITCH 400
set SPARE_ROW_WIDTH 30

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger.
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.15
# Leaf clusters may span up to 300 um. With the data paths left out of the
# build, this gave the fewest always-clocked buffers of the trees tried in
# release 1.4's layout (run r15); 600 um gave more.
set CTS_CLUSTER_SPAN 300
# The leaves aim at a slew of 130 ps at the registers, in place of the
# libraries' pace of 92.5 ps, which took a sg13g2_buf_8 for most groups of
# eight flops. Sign-off allows 150 ps at typical, and the routed tree stays
# under that at the slow corner too.
set CTS_MAX_SLEW 0.13
set HOLD_SLACK_MARGIN 0.1

# routing
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules
# The ECO stage takes the nominal extraction at 1.18 times its capacitance
# when it looks for pins over their limit: sign-off's slow corner scales it
# by 1.12, and 5% is kept in hand.
set ECO_CAP_SCALE 1.18
# a driver that has no stronger size is buffered with this cell
set ECO_BUFFER_CELL sg13g2_buf_4
set ECO_ROUNDS 3
set DIODE_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10

# finishing
# Decap cells break the kit's rule M1.b, so the rows are filled with plain fill cells only.
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set PLATFORM_LYT $PLATFORM_DIR/sg13g2.lyt
set CELL_GDS [list $PLATFORM_DIR/gds/sg13g2_stdcell.gds $PLATFORM_DIR/gds/$SRAM_MASTER.gds]
