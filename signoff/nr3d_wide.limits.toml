# Wide derivative: lines of up to 4,094 pixels on other SRAMs, for a
# 2560x1600 sensor at 30 frames/s with reduced blanking, so pix_clk stays at
# the fast grade's 135 MHz. Every other limit is the 108 MHz grade's. The
# outline is not here: it follows from 54% utilization of the derivative's
# frozen scan netlist and is held as a goal in its own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.28]

# PORT BUDGETS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "prev_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_input_stall_cycles"
max = 0

[[goal]]
figure = "bench_output_gap_cycles"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 24
