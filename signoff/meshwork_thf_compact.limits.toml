# Meshwork-THF compact derivative sign-off limits: the specification's targets, with a die a quarter smaller

kind = "block"
kit = "asap7"

# About 48,000 instances planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.5 mW per macro for IR analysis
[power.macro_mw]
fakeregfile_128x64 = 1.5

# Core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Ring clock in functional mode
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Pixel ports, adjacent neighbours
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Memory links to the frame-buffer agent
[[timing.port]]
name = ["rf_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Any other port in functional mode (scan ports)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one tile per 128 cycles, the mean tile-start interval after the stream's first tile
[[goal]]
figure = "bench_tile_cycles"
max = 128

# Outline of the compact derivative: a 3:2 die of at most three quarters of the base's 27,443.3 um²
[[goal]]
figure = "die_area_um2"
max = 20582.5
