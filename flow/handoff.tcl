source flow/settings.tcl
set clock_tree_built 1

# One corner a session, since with both loaded the fast view takes the slow
# clock-to-output and hides hold misses at the chip level.
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
define_corners $corner
read_liberty -corner $corner $::env(HANDOFF_CELL_LIB)
read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
read_db $::env(FLOW_INPUT)

# The view's constraints leave out the input drivers, which the timing model
# would otherwise count into every arc.
read_sdc $::env(HANDOFF_SDC)
read_spef -corner $corner $flow_dir/final.spef

# VIEWS
write_timing_model -corner $corner -library_name nr3d_$corner $handoff/nr3d_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/nr3d.lef
}
