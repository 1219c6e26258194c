# ROUTED BLOCK
source flow/picture.tcl

# CONGESTION
# A fresh global route of the final netlist on the signal layers gives the
# usage map, since the router's own map is not kept in the DEF.
set_routing_layers -signal Metal1-Metal5
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
gui::set_heatmap Routing rebuild
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $::env(CONGESTION_PICTURE)
