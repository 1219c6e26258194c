source flow/settings.tcl
set clock_tree_built 1

# One corner a session, as for the timing views
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
define_corners $corner
read_liberty -corner $corner $::env(HANDOFF_CELL_LIB)
read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
read_db $::env(FLOW_INPUT)

# Loads count only once the parasitics are read after them.
set sdc_file $::env(HANDOFF_MODE_SDC)
read_constraints
read_spef -corner $corner $::env(HANDOFF_SPEF)

# MEAN CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers. The chip
# has no sign-off script to source, so each delay gets the mean of this layout
# and corner as a number, added to an input delay and taken from an output
# delay.
set constraints_file [open $sdc_file]
set constraints [read $constraints_file]
close $constraints_file

set commands {}
set pending ""
foreach line [split [string trimright $constraints \n] \n] {
  append pending $line \n
  if {[info complete $pending]} {
    lappend commands $pending
    set pending ""
  }
}

set budget_clocks [dict create]
foreach command $commands {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $command -> name clock]} {
    dict set budget_clocks $name $clock
  }
}
set arrivals [dict create]
foreach clock [lsort -unique [dict values $budget_clocks]] {
  dict set arrivals $clock [format %.4f [mean_clock_arrival $clock]]
}

proc shifted {value sign arrival} {
  if {[string is double -strict $value] && $value == 0} {
    return [expr {$sign eq "+" ? "\$$arrival" : "\[expr \{-\$$arrival\}\]"}]
  }
  if {[regexp {^\[expr \{(.*)\}\]$} $value -> inner]} {
    return "\[expr \{$inner $sign \$$arrival\}\]"
  }
  return "\[expr \{$value $sign \$$arrival\}\]"
}

# RESOLVED CONSTRAINTS
set resolved "# Written by the hand-off stage from the routed layout at the $corner corner.\n"
append resolved "# The block's $mode constraints for that corner, with the port budgets\n"
append resolved "# counted from the mean clock arrival measured there.\n\n"
set arrivals_written 0
foreach command $commands {
  set text [string trim $command]

  if {[regexp {^source } $text]} {
    if {![regexp {^source \S*/sdc\.tcl$} $text]} {
      error "the constraints source a script other than the port budget script: $text"
    }
    continue
  }

  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text]} {
    if {!$arrivals_written} {
      append resolved "# Mean clock arrival at the port registers, $corner corner (ns)\n"
      dict for {clock arrival} $arrivals {
        append resolved "set ${clock}_arrival $arrival\n"
      }
      set arrivals_written 1
    }
    continue
  }

  # The layout has its clock tree, so the clocks are always propagated.
  if {[regexp {^if \{\[info exists ::clock_tree_built\]} $text]} {
    foreach line [split [string trim [lindex $text 2]] \n] {
      append resolved [string trim $line] \n
    }
    continue
  }

  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$} $text -> verb name rest]} {
    if {![dict exists $budget_clocks $name]} {
      error "\$$name is no port budget of the sign-off script: $text"
    }
    set clock [dict get $budget_clocks $name]
    set sign [expr {$verb eq "set_input_delay" ? "+" : "-"}]
    if {![regexp {^(-max|-min) (\[expr \{[^{}]*\}\]|\S+)(.*)$} $rest -> side value tail]} {
      error "a port budget without -max or -min: $text"
    }
    append resolved "$verb -clock $clock $side [shifted $value $sign ${clock}_arrival]$tail\n"
    continue
  }

  append resolved [string trimright $command \n] \n
}

foreach word {at_mean_arrival mean_clock_arrival clock_tree_built source} {
  if {[regexp "(^|\n)\[^#\n\]*\\m$word\\M" $resolved]} {
    error "the hand-off constraints still use $word"
  }
}
if {[regexp {(^|[\s\{\"])/[A-Za-z]} $resolved path]} {
  error "the hand-off constraints name a path of this machine: $path"
}

set resolved_file [open $::env(HANDOFF_OUTPUT) w]
puts -nonewline $resolved_file $resolved
close $resolved_file
