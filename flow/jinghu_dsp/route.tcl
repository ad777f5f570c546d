# ROUTING CAPACITY
# The upper layers, which are wide and little used over the spine, are derated less than the stock quarter.
# The lower layers are derated by 15%: with a quarter, and then a fifth, repair left a dozen and then one or
# two gcell edges a track over at the mouths of the west channel, each with free tracks still under it.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
# The smallest adjustment is the reserve that an edge over its adjusted capacity may use.
set route_reserve 0.10

# HOLD
# The scan input into the first flop of one chain (scan_in[2]) lost 6 ps of hold from global to detailed
# route, and the sign-off reads 7 ps less on it than the flow does, so at a margin of 12 ps it missed by 0.8 ps
# at FF (runs base-2 and base-3). The top's repair keeps 20 ps, or the product's own margin where it sets one.
set route_hold_margin [expr {[info exists top_hold_margin] ? $top_hold_margin : 20}]
