source flow/settings.tcl
set clock_tree_built 1
open_stage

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
