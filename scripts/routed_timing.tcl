# A finished layout for timing: the level's views and corners (flow/corners.tcl), the routed database with its
# constraints, the propagated clock and the extraction at the slow corner.
source flow/corners.tcl

proc open_routed {database spef} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_wire_values
  set_propagated_clock [all_clocks]
  read_spef $spef
}

proc ps {seconds} {
  return [sta::format_time $seconds 1]
}
