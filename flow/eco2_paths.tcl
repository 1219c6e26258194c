source flow/settings.tcl
set clock_tree_built 1
open_stage

# NEW PATHS
# Setup and hold through each new net at both corners, on the extracted
# wires of the finished layout.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set net_list [open $::env(ECO_NEW_NETS)]
set names [split [string trim [read $net_list]] \n]
close $net_list
set table [open $reports/new_paths.rpt w]
puts $table [format "%-24s %-8s %-8s %-8s %-8s  %s" net "setup" "setup" "hold" "hold" "endpoint of the least setup slack at slow"]
puts $table [format "%-24s %-8s %-8s %-8s %-8s" "" slow fast slow fast]
set least_setup {}
set least_hold {}
foreach name $names {
  set net [get_nets $name]
  set row [list $name]
  set endpoint ""
  foreach {delay corner} {max slow max fast min slow min fast} {
    set path [find_timing_paths -through $net -path_delay $delay -scenes $corner]
    if {![llength $path]} {
      error "no $delay path through $name at the $corner corner"
    }
    set slack [get_property $path slack]
    lappend row [format %.3f $slack]
    if {$delay eq "max" && $corner eq "slow"} {
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts $table [format "%-24s %-8s %-8s %-8s %-8s  %s" {*}$row $endpoint]
}
close $table
foreach name $names {
  report_checks -through [get_nets $name] -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 \
    >> $reports/new_paths_setup_slow.rpt
  report_checks -through [get_nets $name] -path_delay min -scenes fast -digits 3 >> $reports/new_paths_hold_fast.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
