source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows is filled.
filler_placement $fillers
global_connect

# FINAL CHECKS
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# HAND-OFF
# The database and its DEF are written before extraction, which drops the router's patches. The one set
# of extraction rules serves every corner, so each corner's SPEF holds the same parasitics.
save_stage 6_final
write_verilog $out/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach view_corner {SS TT FF} {
  write_spef $out/6_final_$view_corner.spef
}
read_spef $out/6_final_SS.spef
report_stage 6_final
