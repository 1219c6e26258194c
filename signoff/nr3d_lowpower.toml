include = ["signoff/nr3d.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_modes.toml", "signoff/nr3d_compact_feed.toml"]
design = "lowpower/design.json"

# The low-power derivative (release 2.1) is release 2.0's function with the
# rotating row store, synthesized from scratch from the patched copy in
# build/lowpower/src and laid out in release 2.0's outline.
[files]
synth = "build/lowpower/synth/nr3d.v"
def = "build/lowpower/final.def"
gds = "build/lowpower/final.gds"

# FROZEN
# A drop-in for release 2.0: the same ports, pin shapes, layers, edges and
# order, and the same die and core, against release 2.0's final DEF as rebuilt
# from this checkout.
[frozen]
start = "build/compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 replaces release 2.0 in the chip without a change to the chip's floorplan or routing; placement, clock tree and logic change with the new RTL"

# GOALS
# At most 85% of release 2.0's 65.03 mW on the workload, from its release run.
[[goal]]
figure = "power_mw"
max = 55.3

# Release 2.0's outline, at most 80% of release 1.0's die of 2,723,683 um2.
[[goal]]
figure = "die_area_um2"
max = 2178946

# A bypassed frame keeps the throughput and latency bound of a filtered one.
[[goal]]
figure = "bench_bypass_input_stall_cycles"
max = 0

[[goal]]
figure = "bench_bypass_output_gap_cycles"
max = 0

[[goal]]
figure = "bench_bypass_latency_cycles"
max = 24

# ROW STORE AND BYPASS FAULTS
# The turn fault puts rows into the wrong SRAMs, which the row store write
# assertion reports in the first rows. The bypass faults are release 1.1's,
# made against the derivative's patched copy in build/lowpower/src. The blend
# flag fault edits the stage that now also enables the temporal clock gates.
[[fault]]
name = "row_store_turn"
patch = "tests/faults/row_store_turn.patch"
fails = "bench:run/test=workload"
says = "row store write"

[[fault]]
name = "lowpower_bypass_blend_flag"
patch = "tests/faults/lowpower_bypass_blend_flag.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "lowpower_bypass_live_bit"
patch = "tests/faults/lowpower_bypass_live_bit.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "lowpower_bypass_prev_stopped"
patch = "tests/faults/lowpower_bypass_prev_stopped.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "lowpower_bypass_pixel_reset"
patch = "tests/faults/lowpower_bypass_pixel_reset.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "lowpower_bypass_config_reset"
patch = "tests/faults/lowpower_bypass_config_reset.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "lowpower_bypass_tuser_sample"
patch = "tests/faults/lowpower_bypass_tuser_sample.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "lowpower_bypass_drain_copy"
patch = "tests/faults/lowpower_bypass_drain_copy.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "row_store_missing_write"
patch = "tests/faults/row_store_missing_write.patch"
fails = "bench:run/test=workload"
says = "row store write missing"
