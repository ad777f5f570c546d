# ROUTING CAPACITY
# The upper layers, which are wide and little used over the spine, are derated less than the stock quarter.
set_global_routing_layer_adjustment M5-M7 0.10
