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

# TWO-CYCLE READ FAULTS
# The assertion in sram_1024x32 must fire on each of the first two, in the
# workload's first rows.

# Line-buffer pin registers loaded in even slots, one cycle after the read
[[fault]]
name = "fast_pin_load_early"
patch = "tests/faults/fast_pin_load_early.patch"
fails = "bench:run/test=workload"
says = "pin register loaded one cycle after its SRAM read"

# Line-buffer SRAMs read in even slots too, twice within two cycles
[[fault]]
name = "fast_double_read"
patch = "tests/faults/fast_double_read.patch"
fails = "bench:run/test=workload"
says = "SRAM read again before its pin register loaded"

# BIST access taken in consecutive cycles
[[fault]]
name = "fast_bist_consecutive"
patch = "tests/faults/fast_bist_consecutive.patch"
fails = "bench:run/test=bist,seed=6"

# IDENTIFICATION FAULT
# MINOR reads 1
[[fault]]
name = "fast_id_bit"
patch = "tests/faults/fast_id_bit.patch"
fails = "bench:run/test=registers"

# ROW STORE AND BYPASS FAULTS
# Release 2.2's faults, made again against the copy in build/fast/src.

# Line-buffer turn reversed
[[fault]]
name = "fast_row_store_turn"
patch = "tests/faults/fast_row_store_turn.patch"
fails = "bench:run/test=workload"
says = "row store write"

# No line write in slots with a previous-frame beat
[[fault]]
name = "fast_row_store_missing_write"
patch = "tests/faults/fast_row_store_missing_write.patch"
fails = "bench:run/test=workload"
says = "row store write missing"

# Blend flag kept in a bypassed frame
[[fault]]
name = "fast_bypass_blend_flag"
patch = "tests/faults/fast_bypass_blend_flag.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS taken without a commit
[[fault]]
name = "fast_bypass_live_bit"
patch = "tests/faults/fast_bypass_live_bit.patch"
fails = "bench:run/test=bypass,seed=7"

# Previous frame not read in bypass
[[fault]]
name = "fast_bypass_prev_stopped"
patch = "tests/faults/fast_bypass_prev_stopped.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS lost at a pixel reset
[[fault]]
name = "fast_bypass_pixel_reset"
patch = "tests/faults/fast_bypass_pixel_reset.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS cleared by a configuration reset
[[fault]]
name = "fast_bypass_config_reset"
patch = "tests/faults/fast_bypass_config_reset.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS sampled at the TUSER beat
[[fault]]
name = "fast_bypass_tuser_sample"
patch = "tests/faults/fast_bypass_tuser_sample.patch"
fails = "bench:run/test=bypass,seed=7"

# Set copied during the drain
[[fault]]
name = "fast_bypass_drain_copy"
patch = "tests/faults/fast_bypass_drain_copy.patch"
fails = "bench:run/test=bypass,seed=7"

# PORT MEND FAULTS
# Each puts back one cause that the port mends removed.

# A frame that starts during a previous-frame discard waits for it
[[fault]]
name = "fast_discard_stall"
patch = "tests/faults/fast_discard_stall.patch"
fails = "bench:run/test=stream,seed=4"
says = "in_tready was 0"

# A BIST read with no SRAM enabled leaves bist_dout unchanged
[[fault]]
name = "fast_bist_read_no_sram"
patch = "tests/faults/fast_bist_read_no_sram.patch"
fails = "bench:run/test=bist,seed=6"
says = "with bist_men 000000"
