# Etching-ACD sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the estimate of 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sample input
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 3.40]

# Decision output
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.40]
output_ns = [0.0, 3.40]

# AHB-Lite slave, far from the fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 40

# One joint trellis step every 4 cycles
[[goal]]
figure = "bench_desired_mbps"
min = 29.0

# Outline fixed at RTL freeze: 56% utilization of the core less the macros,
# at 1.5:1, from the first routed pass's standard-cell area
[[goal]]
figure = "die_area_um2"
max = 3074356

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
