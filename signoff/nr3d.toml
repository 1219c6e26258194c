include = ["signoff/nr3d.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_modes.toml", "signoff/nr3d_feed.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/nr3d.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# FAULTS
# A stall in a write slot moves the line-buffer address on, and the write-address assertion must
# report it in one short run.
[[fault]]
name = "cascade_stall_address"
patch = "tests/faults/cascade_stall_address.patch"
command = "make bench-one BENCH_DIR=build/fault-bench"
says = "cascade write address"
