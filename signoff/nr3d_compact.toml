include = ["signoff/nr3d.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_modes.toml", "signoff/nr3d_compact_feed.toml"]
design = "eco/design.json"

# The compact derivative (release 2.0) is release 1.1's function, the patched
# copy of ECO 1, synthesized from scratch and laid out in a smaller outline.
[files]
synth = "build/compact/synth/nr3d.v"
def = "build/compact/final.def"
gds = "build/compact/final.gds"

# GOALS
# The outline is at most 80% of release 1.0's die of 2,723,683 um2, which
# the function left a fifth of as fill.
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
