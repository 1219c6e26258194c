source flow/settings.tcl
set clock_tree_built 1
open_stage

# CONGESTION
# The global route of the stage that follows the clock tree, repeated with
# its adjustments and printed layer by layer with its tightest area. The
# stage's own route is not kept in the database.
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -verbose
