# Sliven-WTS release 1.1 sign-off configuration, the functional change on release 1.0's layout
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

# The change starts from release 1.0's routed layout and keeps its ports, pins, outline and
# placement. It removes no cell of 1.0. The filler that it takes out of its box beside the ring
# decoder is no cell to this comparison, so it needs no exception.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The trial change added 66 cells: 20 flip-flops, their clock gate, 16 gates of control,
# 16 multiplexers, a clock leaf and 2 clock buffers, 3 scan-enable leaves, a reset buffer,
# 2 ties and 4 buffers that keep two nets at the fanout limit. Hold padding may add a delay
# cell to a few of the 40 rewired inputs, so a tenth more is allowed.
[[goal]]
figure = "cells_added"
max = 72

# The trial change rerouted 115 nets: the 30 nets of 1.0 that it rewired, its new nets, and
# neighbours that the router moved. A third more leaves room for a few hold pads.
[[goal]]
figure = "nets_rerouted"
max = 150

# committed hand-off views of release 1.1, which make eco-views writes again from the changed layout
[[rebuilt]]
committed = "views/release_1.1/sliven_wts.lef"
built = "build/eco/views/sliven_wts.lef"

[[rebuilt]]
committed = "views/release_1.1/sliven_wts_slow.lib"
built = "build/eco/views/sliven_wts_slow.lib"

[[rebuilt]]
committed = "views/release_1.1/sliven_wts_fast.lib"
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
