# Sliven-WTS sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 105,000 cells
cells = 210000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock at the slow corner, 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.23]

# register ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# pixel streams
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# lane count, two to four
[[goal]]
figure = "bench_lanes"
min = 2
max = 4

# a quarter pixel per clock per lane, one pixel per clock at four lanes
[[goal]]
figure = "pixel_rate_margin"
value = "bench_pixels_per_kclk - 250 * bench_lanes"
min = 0

# latency beyond twelve line periods
[[goal]]
figure = "bench_latency_excess_clk"
min = 0
max = 96

# outline a tenth below the 6,007,442 um2 of releases 1.0 to 1.3, still 1.5 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 5400000

# full-load power on the sustained workload: the 97.4 mW of releases 1.2 to 1.4 at 130 MHz, scaled to 150 MHz
[[goal]]
figure = "power_mw"
max = 112.4
