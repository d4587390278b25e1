# Routing layers

# Signals run on M2 to M7. Clock nets above the last buffer level run on M6
# and M7. The nets from the last buffers to the registers and SRAMs take the
# signal layers, since the clock layer range leaves out nets that reach a
# clock pin.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M6-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25

# Leave less in hand on M6 and M7, whose reserved tracks are blocked already.
# With 0.25 there the record bus over the west SRAM column overflowed by
# 569 tracks at global routing.
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
