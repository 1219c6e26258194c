source flow/settings.tcl
set clock_tree_built 1
open_stage
set block [ord::get_db_block]

# GLOBAL ROUTING
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# PORT BUFFERS
# Repairs may take out the buffer of an input and leave the port on logic,
# as they did on pix_rst_n, so each input that lost its buffer gets one back
# after the last repair. Clock inputs feed their trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer_cells [lmap cell [get_lib_cells */sg13g2_buf_*] { get_name $cell }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $buffer_cells} continue
  if {[llength $loads] == 1 && [string match sg13g2_dlygate* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name input -net_name input_net
}
clear_pin_bands
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $reports/placement.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage_timing
report_clock_latency -scenes slow -digits 3 > $reports/latency.rpt
report_clock_latency -scenes fast -digits 3 >> $reports/latency.rpt

save_stage
