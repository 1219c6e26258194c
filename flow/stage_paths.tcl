source flow/settings.tcl
set clock_tree_built $::env(PATHS_CLOCK_TREE)
open_stage
estimate_parasitics -$::env(PATHS_PARASITICS)

# STALL AND BROADCAST PATHS
# The stall enables leave the stream control's registers, and the center
# pixel and parameters reach the taps from the row copies and the active
# parameter set.
set groups [dict create \
  stall     {u_stream_ctrl.*} \
  row_copy  {u_filter.row*} \
  params    {u_config.u_param_sync.params*}]

set summary [open $reports/paths.rpt w]
dict for {group pattern} $groups {
  set starts [get_cells -quiet $pattern -filter "is_sequential"]
  if {[llength $starts] == 0} {
    error "no register matches $pattern"
  }
  report_checks -path_delay max -scenes slow -from $starts -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $reports/paths_$group.rpt
  set path [lindex [find_timing_paths -path_delay max -from $starts -group_path_count 1] 0]
  puts $summary [format "%-9s %5d registers  worst setup %7.3f ns  to %s" $group [llength $starts] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $summary
