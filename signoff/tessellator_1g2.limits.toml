# Tessellator slice, 1.2 GHz speed grade: sign-off limits of the specification

kind = "block"
kit = "asap7"

# About 47,000 placed cells, as planned
cells = 47000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power budget for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_128x64 = 2.0, fakeram7_256x32 = 2.0 }

# Functional clocks
# The faster grade runs core_clk at 1.2 GHz. The port budgets below stay in picoseconds, since the
# delays outside the block do not shrink with the clock.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Patch port, west edge, the hull-shader buffer abuts
[[timing.port]]
name = ["patch_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

# Point and triangle ports, east edge, launch sits across the spine
[[timing.port]]
name = ["point_*", "tri_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# APB register port
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Loads across the spine
[[timing.port]]
name = ["point_*", "tri_*"]
load_ff = 15.0

# Drivers and remaining loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Triangle rate: a quad patch with every factor at 64
[[goal]]
figure = "bench_max_quad64_cycles"
max = 8400

# Point rate equals the lane count
[[goal]]
figure = "bench_min_point_rate"
min = 4.0

# First domain point after the patch is accepted
[[goal]]
figure = "bench_max_first_point_latency"
max = 30

[[goal]]
figure = "first_point_latency_spread"
value = "bench_max_first_point_latency - bench_min_first_point_latency"
max = 0

# Outline at RTL freeze: 2:1 at 54% starting utilization, 232.74 x 116.37 um
[[goal]]
figure = "die_area_um2"
min = 27000
max = 27100
