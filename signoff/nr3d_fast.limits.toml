# Fast grade: pix_clk at 135 MHz, the VESA pixel rate of a 1280x1024 sensor
# at 75 frames/s. Every other limit is the 108 MHz grade's.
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

# OUTLINE
# The block's outline as frozen with the RTL at 108 MHz: 54% utilization of
# the frozen scan netlist, 2:1.
[[goal]]
figure = "die_area_um2"
max = 2723683
