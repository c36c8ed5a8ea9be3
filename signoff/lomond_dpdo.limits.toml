kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram_256x64 = 2.5
fakeram7_64x28 = 0.6

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fb_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.060, 0.400]

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.200, 1.800]

[[timing.port]]
name = ["apb_p*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.500]
output_ns = [0.0, 5.000]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

# GOALS
[[goal]]
figure = "bench_lanes"
min = 4
max = 6

# Cycles a sample stay within one cycle of 434 entries shared over the lanes.
[[goal]]
figure = "cycles_over_entries_per_lane"
value = "bench_cycles_per_sample - 434 / bench_lanes"
max = 1.0

[[goal]]
figure = "bench_fit_cycles"

# The outline that 52% utilization fixed at RTL freeze: a 220.32 um square bounding box.
[[goal]]
figure = "die_area_um2"
min = 48540.0
max = 48541.0
