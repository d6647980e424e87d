# Sliven-WTS sign-off configuration
include = "signoff/sliven_wts.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/sliven_wts.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow, and the RTL ties scan_out low"
