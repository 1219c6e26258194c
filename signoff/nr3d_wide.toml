include = ["signoff/nr3d_wide.limits.toml", "signoff/nr3d_block.toml", "signoff/nr3d_wide_feed.toml"]
design = "wide/design.json"

# The wide derivative (release 4.0) is release 3.0's function for lines of up
# to 4,094 pixels on 1024 x 64 SRAMs, at 135 MHz, synthesized from scratch
# from the patched copy in build/wide/src and laid out in its own outline.
[files]
synth = "build/wide/synth/nr3d.v"
def = "build/wide/final.def"
gds = "build/wide/final.gds"

# MACROS
# The block's include names release 3.0's SRAM; this release uses the wider one.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# MODES
# The derivative's own functional constraints, with the two-cycle read. Scan
# shift runs at 20 MHz as in every release.
[[mode]]
name = "func"
sdc = ["constraints/nr3d_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nr3d_shift.sdc"]

# GOALS
# Release 3.0's goal: release 2.1's energy per pixel (52.60 mW at 108 MHz,
# release run) scaled to 135 MHz, plus 10%, now on a workload of 2,560-pixel
# lines.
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

# OUTLINE
# Fixed at the RTL freeze (wide/rtl.patch of d1ed037): 54% utilization of the
# frozen scan netlist, computed as release 1.0's was. 579,839 um2 of cells,
# flops counted as scan flops, and 1,583,677 um2 of SRAM over 0.54 give a
# core of 2,826.72 x 1,417.50 um at 2:1 on the site grid; with the core
# margins the die is 2,867.04 x 1,462.86 um, 4,194,078 um2.
[[goal]]
figure = "die_area_um2"
max = 4194079
