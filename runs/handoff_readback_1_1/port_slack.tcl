set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(READBACK_CORNER)
set handoff $::env(HANDOFF_DIR)
set sdc $::env(READBACK_SDC)
set table_file $::env(READBACK_TABLE)
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
# Release 4.0 names its wider SRAM in READBACK_SRAM
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
if {[info exists ::env(READBACK_SRAM)]} {
  set sram_master $::env(READBACK_SRAM)
}
set sram $sram_master[dict get {slow _slow_1p08V_125C fast _fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib

# NETLIST OR VIEW
if {$::env(READBACK_VIEW) eq "netlist"} {
  read_liberty $kit/sg13g2_sram/lib/$sram.lib
  read_verilog $handoff/nr3d.v
  link_design nr3d
  read_sdc $sdc
  read_spef $handoff/nr3d.spef
} else {
  # The view has none of the inner pins, so every command that names one, and
  # every variable set from one, is dropped. The derates stay unless
  # READBACK_DERATES is 0, as a chip would time the view.
  set keep_derates [expr {[info exists ::env(READBACK_DERATES)] ? $::env(READBACK_DERATES) : 1}]
  read_liberty $handoff/nr3d_$corner.lib
  read_verilog $::env(READBACK_TOP)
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
    if {!$keep_derates && [regexp {set_timing_derate} $command]} {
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
  set ports_sdc [file rootname $table_file].sdc
  set output [open $ports_sdc w]
  puts -nonewline $output $kept
  close $output
  read_sdc $ports_sdc
}

# CONSTRAINTS AS READ
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# PORT SLACK
set table [open $table_file w]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {$port in {pix_clk cfg_clk}} continue
  set object [get_ports $port]
  puts $table [format "%s %s %s %s" $port [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $table
