include = ["signoff/nr3d.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_modes.toml", "signoff/nr3d_compact_feed.toml"]
design = "eco2/design.json"

# Release 2.2 is release 2.1 with the identification register, made as a
# metal-only ECO on release 2.1's routed database from its spare gates. The
# reference netlist is the synthesized patched RTL, against which equivalence
# proves the edited layout's netlist.
[files]
synth = "build/eco2/synth/nr3d.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# FROZEN
# Against release 2.1's final DEF as rebuilt from this checkout. Every cell
# and fill cell keeps its master, place and orientation, and the clock tree
# its cells and sinks, since the change is new wiring between existing
# cells. The new routes use Metal1 to Metal3 only, so the layers above them
# and their vias are held too.
[frozen]
start = "build/lowpower/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "release 2.2 replaces release 2.1 in the chip and changes only metal and via masks up to Metal3; netlist and logic are not kept because spare gates are joined to the read path, and placement is covered by base_layers"

# GOALS
# At most 85% of release 2.0's 65.03 mW on the workload, as for release 2.1.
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

# A metal-only change adds, removes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 23 new nets, the 13 nets of the read path whose pins moved to the new
# gates, the 2 decode nets that gained loads and the 9 tie nets of clusters
# 17 to 19. No other net is moved.
[[goal]]
figure = "nets_rerouted"
max = 47

# IDENTIFICATION FAULTS
# The registers run goes on with the identification checks, so it must catch
# each of these.

# MINOR reads 3
[[fault]]
name = "eco2_id_bit"
patch = "tests/faults/eco2_id_bit.patch"
fails = "bench:run/test=registers"

# ID also at 0x2C
[[fault]]
name = "eco2_id_alias_2c"
patch = "tests/faults/eco2_id_alias_2c.patch"
fails = "bench:run/test=registers"

# ID also at 0x29 to 0x2B
[[fault]]
name = "eco2_id_alias_low"
patch = "tests/faults/eco2_id_alias_low.patch"
fails = "bench:run/test=registers"

# ROW STORE AND BYPASS FAULTS
# Release 2.1's faults, made again against the copy in build/eco2/src.

# Line-buffer turn reversed
[[fault]]
name = "eco2_row_store_turn"
patch = "tests/faults/eco2_row_store_turn.patch"
fails = "bench:run/test=workload"
says = "row store write"

# No line write in slots with a previous-frame beat
[[fault]]
name = "eco2_row_store_missing_write"
patch = "tests/faults/eco2_row_store_missing_write.patch"
fails = "bench:run/test=workload"
says = "row store write missing"

# Blend flag kept in a bypassed frame
[[fault]]
name = "eco2_bypass_blend_flag"
patch = "tests/faults/eco2_bypass_blend_flag.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS taken without a commit
[[fault]]
name = "eco2_bypass_live_bit"
patch = "tests/faults/eco2_bypass_live_bit.patch"
fails = "bench:run/test=bypass,seed=7"

# Previous frame not read in bypass
[[fault]]
name = "eco2_bypass_prev_stopped"
patch = "tests/faults/eco2_bypass_prev_stopped.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS lost at a pixel reset
[[fault]]
name = "eco2_bypass_pixel_reset"
patch = "tests/faults/eco2_bypass_pixel_reset.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS cleared by a configuration reset
[[fault]]
name = "eco2_bypass_config_reset"
patch = "tests/faults/eco2_bypass_config_reset.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS sampled at the TUSER beat
[[fault]]
name = "eco2_bypass_tuser_sample"
patch = "tests/faults/eco2_bypass_tuser_sample.patch"
fails = "bench:run/test=bypass,seed=7"

# Set copied during the drain
[[fault]]
name = "eco2_bypass_drain_copy"
patch = "tests/faults/eco2_bypass_drain_copy.patch"
fails = "bench:run/test=bypass,seed=7"
