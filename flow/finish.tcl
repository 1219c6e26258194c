source flow/settings.tcl
set clock_tree_built 1
open_stage

# SIGN-OFF VIEWS
# Written before extraction, which drops the router's patches.
save_stage
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# CHECKS
check_placement -verbose -report_file_name $reports/placement.rpt
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# TIMING ON EXTRACTED WIRES
# The timer takes the extraction through a SPEF file, once for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
report_stage_timing
report_clock_latency -scenes slow -digits 3 > $reports/latency.rpt
report_clock_latency -scenes fast -digits 3 >> $reports/latency.rpt
