set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(READBACK_CORNER)
set view $::env(READBACK_VIEW)
set handoff $::env(HANDOFF_DIR)
set work $::env(READBACK_DIR)
set sdc $::env(READBACK_SDC)
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram [dict get {slow RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C fast RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib

if {$view eq "netlist"} {
  read_liberty $kit/sg13g2_sram/lib/$sram.lib
  read_verilog $handoff/nr3d.v
  link_design nr3d
  set clock_tree_built 1
  read_sdc $sdc
  read_spef $handoff/nr3d.spef
} else {
  # The inner pins of the crossings are not in the view. The derates are left
  # out unless READBACK_DERATES is 1, to see which arcs of the view hold them.
  read_liberty $handoff/nr3d_$corner.lib
  read_verilog $work/chip.v
  link_design chip
  set source [open $sdc]
  set dropped {}
  set kept ""
  set pending ""
  foreach line [split [read $source] \n] {
    append pending $line \n
    if {![info complete $pending]} continue
    set command $pending
    set pending ""
    set inner [regexp {get_pins} $command]
    if {![info exists ::env(READBACK_DERATES)] && [regexp {set_timing_derate} $command]} {
      set inner 1
    }
    foreach name $dropped {
      if {[string match "*\$$name*" $command]} {
        set inner 1
      }
    }
    if {$inner} {
      if {[regexp {^\s*set (\w+) } $command -> name]} {
        lappend dropped $name
      }
      continue
    }
    append kept $command
  }
  close $source
  set ports_sdc [open $work/ports_$corner.sdc w]
  puts -nonewline $ports_sdc $kept
  close $ports_sdc
  read_sdc $work/ports_$corner.sdc
}

# CONSTRAINTS AS READ
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# PORT SLACK
set derated [expr {[info exists ::env(READBACK_DERATES)] ? "_derated" : ""}]
set table [open $work/slack_${view}${derated}_[file rootname [file tail $sdc]]_$corner.txt w]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {$port in {pix_clk cfg_clk}} continue
  set object [get_ports $port]
  puts $table [format "%s %s %s %s" $port [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $table
