# ROUTING SETTINGS
# The route stage and the ECO stage route with the same layers, capacity and detailed-route options, with the
# level's own settings (flow/<level>/route.tcl) over the defaults.
proc route_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers 0.25
  set ::route_reserve 0.25
  set ::route_hold_margin 5
  if {[file exists [level_script route.tcl]]} {
    uplevel #0 [list source [level_script route.tcl]]
  }
}

proc detailed_route_command {} {
  return [list detailed_route -output_drc $::out/5_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $::top_layer -verbose 1]
}
