# ECO LAYERS
# The router keeps the given nets to a layer range by its own per-net setting.
proc keep_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
