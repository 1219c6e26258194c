source flow/settings.tcl
set clock_tree_built 1
open_stage

# FILL
# Fill cells go in ahead of the router, and no decap cells, which break the
# kit's Metal1 rule beside some cells.
filler_placement $filler_cells
global_connect

# DETAILED ROUTING
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

save_stage
