include = ["signoff/nr3d.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_modes.toml", "signoff/nr3d_feed.toml"]
design = "eco/design.json"

# ECO 1 (CTRL.BYPASS) on the routed database of release 1.0. The reference
# netlist is the synthesized patched RTL, against which equivalence proves
# the edited layout's netlist.
[files]
synth = "build/eco1/synth/nr3d.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# FROZEN
# Ports, pin shapes, pin order, outline, the placement of every cell of
# release 1.0 and its clock tree stay as they are. The three new flops join
# existing clock leaves and are listed as the only new sinks.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.u_cfg_regs.registers[144]$_DFFE_PP0P_",
  "u_config.u_cfg_regs.bank[144]$_DFF_P_",
  "u_config.u_param_sync.params[144]$_DFF_PP0_",
]
reason = "the new flops are the only new sinks of the clock trees; netlist and logic are not kept because the ECO adds registers and gates, and base_layers is not kept because new cells go into the base layers"

# ECO GOALS
# No cell of release 1.0 moves.
[[goal]]
figure = "cells_moved"
max = 0

# The change removes no function, and fill does not count as a cell.
[[goal]]
figure = "cells_removed"
max = 0

# 3 flops, 29 gates that force the spatial weights, the gain and the blend
# flag, 5 buffers that carry the new enable to them under the fanout limit of
# 8, and 7 gates for the register write, the read-back, the bank load and the
# enable copies of the two clock gates whose leaves are full.
[[goal]]
figure = "cells_added"
max = 44

# The 44 new nets, the 49 nets of release 1.0 whose pins changed, and 18 nets
# beside them that the detailed router moved to keep its spacing rules.
[[goal]]
figure = "nets_rerouted"
max = 111

# A bypassed frame keeps the release's throughput and latency bound.
[[goal]]
figure = "bench_bypass_input_stall_cycles"
max = 0

[[goal]]
figure = "bench_bypass_output_gap_cycles"
max = 0

[[goal]]
figure = "bench_bypass_latency_cycles"
max = 24

# BYPASS FAULTS
# Each is a way the change could be wrong, and the bench's bypass run must catch it. The patches
# edit the patched copy in build/eco1/src, which every fault's copy of the project carries.
[[fault]]
name = "bypass_blend_flag"
patch = "tests/faults/bypass_blend_flag.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "bypass_live_bit"
patch = "tests/faults/bypass_live_bit.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "bypass_prev_stopped"
patch = "tests/faults/bypass_prev_stopped.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "bypass_pixel_reset"
patch = "tests/faults/bypass_pixel_reset.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "bypass_config_reset"
patch = "tests/faults/bypass_config_reset.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "bypass_tuser_sample"
patch = "tests/faults/bypass_tuser_sample.patch"
fails = "bench:run/test=bypass,seed=7"

[[fault]]
name = "bypass_drain_copy"
patch = "tests/faults/bypass_drain_copy.patch"
fails = "bench:run/test=bypass,seed=7"
