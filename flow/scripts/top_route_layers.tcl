# Top routing layers

# Keep clock wires on M4 to M7
# The tree was built and padded on M5 parasitics, and the long register
# roots in the south came out 150 to 250 ps late when the router was free
# to take them on M2 and M3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
