kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# every target holds at the slow corner, the static drop included
[power]
corner = "slow_1p08V_125C"

# one clock from the SoC clock root at the southwest corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# pixel input, west edge, next to the sensor interface
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.9]

# tagged-pixel output, east edge, to the overlay path
[[timing.port]]
name = "tag_*"
modes = ["func"]
output_ns = [0.0, 4.4]

# detection and read-back port, north edge, to the far fabric bridge
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# the SoC clock root
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# eight full-size 1024x64 SRAMs, 263,946 um2 each
[[goal]]
figure = "macro_area_um2"
min = 2111000

# two pixels a cycle: a 128x128 slice pair with its configuration packets
[[goal]]
figure = "bench_slice_pair_cycles"
max = 8200

# input register to tagged output
[[goal]]
figure = "bench_latency_cycles"
min = 10
max = 10

# outline fixed at RTL freeze: die 2857.44 x 1924.02 um, core 2806.56 x
# 1871.10 um at 52% starting utilization and 1.5:1
[[goal]]
figure = "die_area_um2"
min = 5497000
max = 5498500
