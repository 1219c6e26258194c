# INPUTS
set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set sdc_file $::env(SKEW_SDC)
set def_file $::env(SKEW_DEF)
set spef_file $::env(SKEW_SPEF)
set lef_files $::env(SKEW_LEFS)
set liberty_files $::env(SKEW_LIBS)
set rc_setup $::env(SKEW_RC_SETUP)
set rcx_rules $::env(SKEW_RCX_RULES)
set reports $::env(SKEW_REPORTS)
set skew_limit $::env(SKEW_LIMIT_NS)
set slew_override $::env(SKEW_SLEW_LIMIT_NS)

set judged_clock pix_clk
set insertion_clocks {pix_clk cfg_clk}
set run "$mode $corner"

proc give_up {message} {
  puts "CLOCK SKEW FAIL $::run: $message"
  exit 2
}

foreach path [list $sdc_file $def_file $rc_setup {*}$lef_files {*}$liberty_files] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
file mkdir $reports

# LIBERTY SLEW LIMITS
# The timer gives no Liberty limit per pin, so max_transition is read from the
# files, with each library's default for pins that set none.
set liberty_limits [dict create]
set library_defaults [dict create]

foreach path $liberty_files {
  set channel [open $path]
  set default_limit ""
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
      set default_limit $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set pin ""
      dict set library_defaults $cell $default_limit
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
      dict set liberty_limits $cell/$pin $value
    }
  }
  close $channel
  if {$default_limit eq ""} {
    give_up "no default_max_transition in $path"
  }
}

# DESIGN
foreach path $lef_files {
  read_lef $path
}
foreach path $liberty_files {
  read_liberty $path
}
read_def $def_file

# CONSTRAINTS
# Record every clock-path slew limit that the SDC sets, by clock, as it is read.
set sdc_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  uplevel 1 [list sdc_set_max_transition {*}$args]
  if {"-clock_path" ni $args} {
    return
  }
  set words [lsearch -all -inline -not -regexp $args {^-}]
  set value [lindex $words 0]
  foreach clock [lindex $words 1] {
    if {[catch {get_name $clock} name]} {
      set name $clock
    }
    if {![dict exists $::sdc_slew_limits $name] || $value < [dict get $::sdc_slew_limits $name]} {
      dict set ::sdc_slew_limits $name $value
    }
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "reading $sdc_file: $message"
}

# PARASITICS
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

if {$spef_file ne "" && [file readable $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} elseif {$routed_nets > 0} {
  extract_parasitics -ext_model_file $rcx_rules
  set parasitics "extracted from the routed wires"
} else {
  source $rc_setup
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK NETWORK
report_clock_latency > [file join $reports latency.rpt]

set cell_kinds [dict create]
proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::cell_kinds $master]} {
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_memory]} {
      set kind memory
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set kind buffer
    } else {
      set kind other
    }
    dict set ::cell_kinds $master $kind
  }
  return [dict get $::cell_kinds $master]
}

set tree_pins [dict create]
set sinks [dict create]
set tree_buffers [dict create]

foreach pin [get_pins -hierarchical *] {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {$names eq ""} {
    continue
  }
  dict set tree_pins $pin $names

  set cell [get_cells -of_objects $pin]
  set kind [cell_kind $cell]
  if {$kind eq "buffer"} {
    dict set tree_buffers [get_full_name $cell] 1
  }
  if {[get_property $pin direction] eq "input"
      && ([get_property $pin is_register_clock] || $kind eq "memory")} {
    foreach name $names {
      dict lappend sinks $name $pin
    }
  }
}

set buffer_count [dict size $tree_buffers]
puts "clock_skew $run: parasitics $parasitics, [dict size $tree_pins] clock network pins, $buffer_count clock buffers and inverters"
if {$buffer_count == 0} {
  puts "clock_skew $run: note: no clock tree is built, so these arrivals are those of the bare clock nets and prove nothing about a tree"
}

# ARRIVALS
# Late arrivals of the rising edge at every register and SRAM clock pin, with
# the SDC's derates.
set failures {}
set arrival_report [open [file join $reports arrivals.rpt] w]
puts $arrival_report [format "%-8s %10s  %s" clock arrival_ns pin]

foreach clock [lsort [dict keys $sinks]] {
  set arrivals {}
  set memory_pins 0
  set shared_pins 0
  set unreached 0
  foreach pin [dict get $sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unreached
      continue
    }
    if {[cell_kind [get_cells -of_objects $pin]] eq "memory"} {
      incr memory_pins
    }
    if {[llength [dict get $tree_pins $pin]] > 1} {
      incr shared_pins
    }
    lappend arrivals $arrival
    puts $arrival_report [format "%-8s %10.4f  %s" $clock $arrival [get_full_name $pin]]
  }

  if {$arrivals eq ""} {
    lappend failures "$clock reaches no register"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  set line [format "clock_skew %s %s: %d sinks (%d SRAM clock pins), arrival min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
    $run $clock [llength $arrivals] $memory_pins $earliest $latest $mean $skew]
  if {$clock eq $judged_clock} {
    append line [format ", limit %.3f ns" $skew_limit]
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    }
  }
  puts $line
  if {$unreached > 0} {
    puts "clock_skew $run $clock: note: $unreached clock pins have no arrival in this mode"
  }
  if {$shared_pins > 0} {
    puts "clock_skew $run $clock: note: $shared_pins pins carry another clock too, and their arrival is the later one"
  }
}
close $arrival_report

if {![dict exists $sinks $judged_clock]} {
  lappend failures "$judged_clock has no sinks"
}

# SLEW
# Every pin of the clock network: tree buffers, clock gates, muxes and the
# clock pins. Each is held to the lower of the SDC's clock-path limit and its
# Liberty limit, or to the limit given on the command line.
set slew_report [open [file join $reports slews.rpt] w]
puts $slew_report [format "%8s %8s  %-8s %s" slew_ns limit_ns source pin]

set worst_slew 0.0
set worst_pin ""
set over 0
set judged [expr {$slew_override ne "" || [dict size $sdc_slew_limits] > 0}]

dict for {pin names} $tree_pins {
  set slew [get_property $pin slew_max]
  set cell [get_cells -of_objects $pin]
  set library_pin [get_property $cell ref_name]/[get_property $pin lib_pin_name]
  if {[dict exists $liberty_limits $library_pin]} {
    set limit [dict get $liberty_limits $library_pin]
  } else {
    set limit [dict get $library_defaults [get_property $cell ref_name]]
  }
  set source Liberty
  foreach name $names {
    if {[dict exists $sdc_slew_limits $name] && [dict get $sdc_slew_limits $name] < $limit} {
      set limit [dict get $sdc_slew_limits $name]
      set source SDC
    }
  }
  if {$slew_override ne ""} {
    set limit $slew_override
    set source given
  }

  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  set mark ""
  if {$judged && $slew > $limit} {
    incr over
    set mark "  over"
  }
  puts $slew_report [format "%8.4f %8.4f  %-8s %s%s" $slew $limit $source [get_full_name $pin] $mark]
}
close $slew_report

if {[dict size $sdc_slew_limits] > 0} {
  set limit_text "SDC clock-path limits [dict get $sdc_slew_limits] ns and Liberty"
} else {
  set limit_text "no clock-path limit in the SDC"
}
if {$slew_override ne ""} {
  set limit_text "$slew_override ns given"
}
puts [format "clock_skew %s slew: %d clock network pins, worst %.3f ns at %s, %s, %d over" \
  $run [dict size $tree_pins] $worst_slew $worst_pin $limit_text $over]
if {!$judged} {
  puts "clock_skew $run slew: note: reported only, since the SDC sets no clock-path limit"
}
if {$over > 0} {
  lappend failures "$over clock network pins over their slew limit"
}

# INSERTION DELAY
# The chip balances its own tree against these, with its own derates, so the
# arrivals are read again with the SDC's derates taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

foreach clock $insertion_clocks {
  if {![dict exists $sinks $clock]} {
    lappend failures "$clock has no clock pins for its insertion delay"
    continue
  }
  set arrivals {}
  foreach pin [dict get $sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {$arrivals eq ""} {
    lappend failures "$clock has no arrival for its insertion delay"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock_insertion %s %s: %d clock pins, without derate, min %.3f mean %.3f max %.3f ns" \
    $run $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

# VERDICT
if {[llength $failures] > 0} {
  puts "CLOCK SKEW FAIL $run: [join $failures {; }]"
  exit 1
}
puts "CLOCK SKEW PASS $run"
