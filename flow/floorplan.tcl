source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(LAYOUT_NETLIST)
link_design $level
set_wire_values

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PINS, IN ORDER ALONG AN EDGE
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_pins_along {edge layer start pitch ports} {
  set position $start
  foreach port $ports {
    switch $edge {
      east  { set location [list $::die_width $position] }
      west  { set location [list 0 $position] }
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# MACROS, KEEP-OUTS AND PINS
source [level_script floorplan.tcl]

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
# A level may add taps of its own where its floorplan leaves a piece of a row that tapcell's pattern misses
# (flow/<level>/<variant>/taps.tcl).
if {[file exists [level_script taps.tcl]]} {
  source [level_script taps.tcl]
}

# SCAN FLOPS
source $flow_dir/scan_insert.tcl

save_stage 1_floorplan
