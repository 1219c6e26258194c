include = ["signoff/nr3d.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_compact_feed.toml"]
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
