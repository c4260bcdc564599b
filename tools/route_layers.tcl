# The router holds given nets to a range of layers with a command of its own.
# Stage scripts call this procedure, so that they keep to OpenROAD's commands.
proc hold_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
