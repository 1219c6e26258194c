source flow/settings.tcl
set clock_tree_built $::env(PATHS_CLOCK_TREE)
open_stage
estimate_parasitics -$::env(PATHS_PARASITICS)

# ENDPOINTS BY SLACK AND WORST PATHS BY UNIT
# Every setup endpoint at the slow corner, with its worst path, is counted in
# slack bins. The unit of a path is the instance of its endpoint, one level
# down, or two inside the filter pipeline, with array indices dropped. For each unit the worst path is
# reported whole.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "no setup path found"
}

set bins {-1.0 -0.5 -0.25 0.0 0.25 0.5 1.0 2.0}
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set worst [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set parts [split $name .]
  if {[llength $parts] == 1} {
    set unit "ports"
  } elseif {[lindex $parts 0] eq "u_filter" && [llength $parts] > 2} {
    set unit [join [list u_filter [regsub {\[[0-9]+\]$} [lindex $parts 1] {}]] .]
  } else {
    set unit [lindex $parts 0]
  }
  set index 0
  foreach bound $bins {
    if {$slack < $bound} break
    incr index
  }
  lset counts $index [expr {[lindex $counts $index] + 1}]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name [get_full_name [get_property $path startpoint]]]
  }
}

set summary [open $reports/units.rpt w]
puts $summary [format "setup endpoints at the slow corner: %d" [llength $paths]]
set lower "below"
foreach bound $bins count [lrange $counts 0 end-1] {
  puts $summary [format "  slack %-6s %7.2f ns  %6d" $lower $bound $count]
  set lower "to"
}
puts $summary [format "  slack %-6s %7.2f ns  %6d" "from" [lindex $bins end] [lindex $counts end]]
puts $summary ""
puts $summary "worst setup path by unit (slack, endpoint, startpoint):"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack end start
  puts $summary [format "  %-22s %7.3f  %s  from %s" $unit $slack $end $start]
}
close $summary

foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack end start
  report_checks -path_delay max -scenes slow -to $end -fields {slew capacitance fanout} -digits 3 \
    >> $reports/unit_paths.rpt
}
