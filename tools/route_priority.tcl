# Routing priority of the place-and-route tool's own, for nets that must run short
# (flow/backend.tcl); the stages themselves keep to OpenROAD's commands

# Route a net ahead of the others, to at most the given length in microns
proc route_net_first {net max_um} {
  set_net_routing -max_length $max_um $net
}
