# Gangtok-LKC sign-off limits, from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.299

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_core", "clk_smp", "clk_ring"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "bin_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_bin_latency_cycles"
max = 7

[[goal]]
figure = "bench_period_cycles"
max = 256

# Outline fixed at RTL freeze: 1,857.12 x 1,160.46 um, 1.6:1, at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2155114
