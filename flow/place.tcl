source flow/settings.tcl
open_stage

# GLOBAL PLACEMENT
# The SRAM pin bands are exclusive fences, which the placer fills with their
# own I/O registers only.
global_placement -timing_driven -density $place_density

# TIMING
estimate_parasitics -placement
report_stage_timing

save_stage
