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
# would otherwise count into every arc. Loads count only once the parasitics
# are read after them.
set sdc_file $::env(HANDOFF_SDC)
read_constraints
read_spef -corner $corner $::env(HANDOFF_SPEF)

# TIMING VIEW
write_timing_model -corner $corner -library_name ${design}_$corner $handoff/${design}_$corner.lib

# ABSTRACT
# The writer blocks every layer in use over the whole outline, TopMetal1 too,
# which would bury the supply pins. TopMetal1 keeps only its pins, and the
# chip reaches them from TopMetal2.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $reports/abstract.lef
  set abstract_file [open $reports/abstract.lef]
  set abstract [read $abstract_file]
  close $abstract_file

  set start [string first "\n  OBS\n" $abstract]
  set end [string first "\n  END\n" $abstract $start]
  if {$start < 0 || $end < 0} {
    error "the abstract has no obstruction section"
  }
  set blocked [string range $abstract $start $end]
  regsub {\n +LAYER TopMetal1 ;(\n +RECT [^\n]*)+} $blocked {} blocked
  set abstract [string replace $abstract $start $end $blocked]

  set blocked_layers [regexp -all -inline {LAYER \w+} $blocked]
  if {$blocked_layers ne {{LAYER Metal1} {LAYER Metal2} {LAYER Metal3} {LAYER Metal4} {LAYER Metal5}}} {
    error "the abstract blocks $blocked_layers, not Metal1 to Metal5"
  }
  if {[string match "*TopMetal2*" $abstract] || [string match "*TopVia2*" $abstract]} {
    error "the abstract has shapes on TopMetal2 or TopVia2"
  }
  set abstract_file [open $handoff/$design.lef w]
  puts -nonewline $abstract_file $abstract
  close $abstract_file
}
