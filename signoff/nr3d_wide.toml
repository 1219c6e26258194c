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

# TWO-CYCLE READ FAULTS
# The assertion in sram_1024x64 must fire on each of the first two, in the
# workload's first rows.

# Line-buffer pin registers loaded in a word's third column, one cycle after the read
[[fault]]
name = "wide_pin_load_early"
patch = "tests/faults/wide_pin_load_early.patch"
fails = "bench:run/test=workload"
says = "pin register loaded one cycle after its SRAM read"

# Line-buffer SRAMs read in every column, twice within two cycles
[[fault]]
name = "wide_double_read"
patch = "tests/faults/wide_double_read.patch"
fails = "bench:run/test=workload"
says = "SRAM read again before its pin register loaded"

# BIST access taken in consecutive cycles
[[fault]]
name = "wide_bist_consecutive"
patch = "tests/faults/wide_bist_consecutive.patch"
fails = "bench:run/test=bist,seed=6"

# WIDE WORD FAULTS
# Each fails only on what the 64-bit word and lines past 2,048 pixels added.

# Word address bit 9 dropped at the SRAM, so lines over 2,048 pixels alias
[[fault]]
name = "wide_address_top_bit"
patch = "tests/faults/wide_address_top_bit.patch"
fails = "bench:run/test=workload"

# BIST write data bit 47 stuck at 0
[[fault]]
name = "wide_bist_upper_bit"
patch = "tests/faults/wide_bist_upper_bit.patch"
fails = "bench:run/test=bist,seed=6"

# IDENTIFICATION FAULT
# MINOR reads 1
[[fault]]
name = "wide_id_bit"
patch = "tests/faults/wide_id_bit.patch"
fails = "bench:run/test=registers"

# ROW STORE AND BYPASS FAULTS
# Release 3.0's faults, made again against the copy in build/wide/src, and a
# write that reaches a second live row.

# Line-buffer write also into the SRAM of the next turn
[[fault]]
name = "wide_row_store_other_row"
patch = "tests/faults/wide_row_store_other_row.patch"
fails = "bench:run/test=workload"
says = "row store write"

# Line-buffer turn reversed
[[fault]]
name = "wide_row_store_turn"
patch = "tests/faults/wide_row_store_turn.patch"
fails = "bench:run/test=workload"
says = "row store write"

# No line write in slots with a previous-frame beat
[[fault]]
name = "wide_row_store_missing_write"
patch = "tests/faults/wide_row_store_missing_write.patch"
fails = "bench:run/test=workload"
says = "row store write missing"

# Blend flag kept in a bypassed frame
[[fault]]
name = "wide_bypass_blend_flag"
patch = "tests/faults/wide_bypass_blend_flag.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS taken without a commit
[[fault]]
name = "wide_bypass_live_bit"
patch = "tests/faults/wide_bypass_live_bit.patch"
fails = "bench:run/test=bypass,seed=7"

# Previous frame not read in bypass
[[fault]]
name = "wide_bypass_prev_stopped"
patch = "tests/faults/wide_bypass_prev_stopped.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS lost at a pixel reset
[[fault]]
name = "wide_bypass_pixel_reset"
patch = "tests/faults/wide_bypass_pixel_reset.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS cleared by a configuration reset
[[fault]]
name = "wide_bypass_config_reset"
patch = "tests/faults/wide_bypass_config_reset.patch"
fails = "bench:run/test=bypass,seed=7"

# BYPASS sampled at the TUSER beat
[[fault]]
name = "wide_bypass_tuser_sample"
patch = "tests/faults/wide_bypass_tuser_sample.patch"
fails = "bench:run/test=bypass,seed=7"

# Set copied during the drain
[[fault]]
name = "wide_bypass_drain_copy"
patch = "tests/faults/wide_bypass_drain_copy.patch"
fails = "bench:run/test=bypass,seed=7"

# PORT MEND FAULTS
# Each puts back one cause that the port mends removed.

# A frame that starts during a previous-frame discard waits for it
[[fault]]
name = "wide_discard_stall"
patch = "tests/faults/wide_discard_stall.patch"
fails = "bench:run/test=stream,seed=4"
says = "in_tready was 0"

# A BIST read with no SRAM enabled leaves bist_dout unchanged
[[fault]]
name = "wide_bist_read_no_sram"
patch = "tests/faults/wide_bist_read_no_sram.patch"
fails = "bench:run/test=bist,seed=6"
says = "with bist_men 000000"
