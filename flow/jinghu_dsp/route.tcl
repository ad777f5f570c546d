# ROUTING CAPACITY
# The upper layers, which are wide and little used over the spine, are derated less than the stock quarter.
# The lower layers are derated by 15%: with a quarter, and then a fifth, repair left a dozen and then one or
# two gcell edges a track over at the mouths of the west channel, each with free tracks still under it.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
# The smallest adjustment is the reserve that an edge over its adjusted capacity may use.
set route_reserve 0.10

# HOLD
# The sign-off read 8 ps less hold than the flow's global-route estimate on the scan input into the first
# flop of a chain (scan_in[2], -0.5 ps at FF in run base-2), so the top's repair keeps a wider margin.
set route_hold_margin 12
