# ROUTING CAPACITY
# The channel mouths beside the spine gaps carry the channel's traffic and the drops to the cluster pins.
# The upper layers, which are wide and little used, are derated less than the stock quarter.
set_global_routing_layer_adjustment M5-M7 0.10
