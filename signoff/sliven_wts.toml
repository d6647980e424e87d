# Sliven-WTS sign-off configuration
include = "signoff/sliven_wts.limits.toml"
design = "design.json"
patience = 3

# the layout folder, which a trial layout may change with -D layout=FOLDER
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/sliven_wts.v"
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
# read data is unusable until the edge after the read, as at 150 MHz
model = "sim/RM_IHPSG13_1P_512x64_c2_bm_bist.v"

# committed hand-off views, which make views writes again from the final layout
[[rebuilt]]
committed = "views/sliven_wts.lef"
built = "build/views/sliven_wts.lef"

[[rebuilt]]
committed = "views/sliven_wts_slow.lib"
built = "build/views/sliven_wts_slow.lib"

[[rebuilt]]
committed = "views/sliven_wts_fast.lib"
built = "build/views/sliven_wts_fast.lib"

# The kit's extra rules run on one core for about an hour on a die this size.
# The record run takes them, and a release run leaves them out.
[decks]
extra_rules = true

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

# the extra testbench: the lanes' largest coefficients, frames that miss their copy after a core reset, and core
# resets at each clock of a block slot while rows leave the inverse transform
[[extra_bench]]
top = "sliven_extra_tb"
files = ["tests/extra/sliven_extra_tb.sv"]
plusargs = ["+test=peak", "+test=reset_missed", "+test=reset_rows"]
