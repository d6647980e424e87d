# Sliven-WTS release 1.3 sign-off configuration, the metal change on release 1.2's layout
include = "signoff/sliven_wts.limits.toml"
design = "build/eco/design.json"
patience = 3

# the changed layout's folder
[vars]
layout = "build/eco/pnr"

[files]
synth = "build/eco/synth/sliven_wts.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# functional mode, both clocks at speed
[[mode]]
name = "func"
sdc = ["constraints/sliven_wts_func.sdc"]

# scan shift, both clocks at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/sliven_wts_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The change starts from release 1.2's routed layout as make route rebuilds it. It moves, adds,
# removes and resizes no cell, filler included, and draws only on Metal1 to Metal3 with Via1 and
# Via2, so the clock tree and every shape from Via3 up stay as they were.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.3 is a metal-only change on spare cells, and Metal4 and above keep release 1.2's masks"

# The change uses 15 spare gates and no other cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial change routed 37 nets: 15 new nets, 12 nets that gained a branch from their driver,
# and 10 that lost a pin and were routed again whole (6 of them the cluster's tie nets). Every other
# net is held while the change is routed, so no neighbour moves.
[[goal]]
figure = "nets_rerouted"
max = 37

# committed hand-off views of release 1.3, which make eco-views writes again from the changed layout
[[rebuilt]]
committed = "views/release_1.3/sliven_wts.lef"
built = "build/eco/views/sliven_wts.lef"

[[rebuilt]]
committed = "views/release_1.3/sliven_wts_slow.lib"
built = "build/eco/views/sliven_wts_slow.lib"

[[rebuilt]]
committed = "views/release_1.3/sliven_wts_fast.lib"
built = "build/eco/views/sliven_wts_fast.lib"

# The kit's extra rules run on one core for over an hour on a die this size, and a release leaves them out too.
[decks]
extra_rules = false

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow, and the RTL ties scan_out low"

# Functional ports keep their budgets in shift mode, where the scan controls hold the rest.
[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Chain outputs are timed in functional mode too, at the pixel output budget.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and scan controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# clock-domain crossings of the parameter copy
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_control.u_param_copy.copy_missed", "u_frame_control.u_param_copy.copy_request", "u_frame_control.u_param_copy.input_error", "u_ring.copy_acknowledge"]
reason = "the copy handshake and the status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_noise_bank.data_out", "u_ring.g_tables[*].u_weight_bank.data_out", "u_ring.g_tables[*].u_boost_bank.data_out"]
reason = "staging registers are frozen while the acknowledge is high, and the core copies them only on its synchronized acknowledge"

# resets, released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset.first_stage", "u_ring.u_reset.second_stage"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through two stages"

# TDATA carries luma in bits 11:0 only
[[allow]]
what = "constant_output"
names = ["pix_out_tdata[12]", "pix_out_tdata[13]", "pix_out_tdata[14]", "pix_out_tdata[15]"]
reason = "the upper bits of the output TDATA are zero by the interface"

[[allow]]
what = "unread_input"
names = ["pix_in_tdata[12]", "pix_in_tdata[13]", "pix_in_tdata[14]", "pix_in_tdata[15]"]
reason = "the upper bits of the input TDATA are ignored by the interface"
