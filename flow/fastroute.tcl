# Routing layers

# Signals run on M2 to M7. Clock nets run on M6 and M7, so that no clock wire
# above the last buffer level runs lower. The nets from the last buffers to
# the registers are held there too, since the router cannot tell them apart.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M6-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
