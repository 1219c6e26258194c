include = ["signoff/nr3d_fast.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_feed.toml"]
design = "fast/design.json"

# The fast grade (release 3.0) is release 2.2's function with the two-cycle
# SRAM read, at 135 MHz, synthesized from scratch from the patched copy in
# build/fast/src and laid out in release 1.1's outline with its pins.
[files]
synth = "build/fast/synth/nr3d.v"
def = "build/fast/final.def"
gds = "build/fast/final.gds"

# MODES
# The grade's own functional constraints, with the two-cycle read. Scan shift
# runs at 20 MHz in both grades.
[[mode]]
name = "func"
sdc = ["constraints/nr3d_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nr3d_shift.sdc"]

# FROZEN
# A drop-in for release 1.1: the same ports, pin shapes, layers, edges and
# order, and the same die and core, against release 1.1's final DEF as
# rebuilt from this checkout.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 replaces release 1.1 in the chip floorplan that releases 1.0 and 1.1 were made for, without a change to the chip's floorplan or routing; placement, clock tree and logic change with the new RTL and the faster clock"

# GOALS
# Release 2.1's energy per pixel (52.60 mW at 108 MHz, release run) scaled to
# 135 MHz, plus 10%.
[[goal]]
figure = "power_mw"
max = 72.3

# A bypassed frame keeps the throughput and latency bound of a filtered one,
# as in release 2.1.
[[goal]]
figure = "bench_bypass_input_stall_cycles"
max = 0

[[goal]]
figure = "bench_bypass_output_gap_cycles"
max = 0

[[goal]]
figure = "bench_bypass_latency_cycles"
max = 24
