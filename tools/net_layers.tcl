# Layers of single nets

# Hold nets to a band of routing layers
# The global and detailed router and the repairs keep to the band; pin access may leave it.
proc hold_net_layers {names bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $names]
}
