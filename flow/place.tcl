source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC that finds nothing, without -quiet, is recorded and stops the stage
# after the placement checks.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::${query}_as_written
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::sta::QUERY_as_written {*}$args]]
    if {$found eq "" && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
  catch {rename ::$query {}}
  interp alias {} ::$query {} ::sta::$query
}

read_db $out/2_pdn.odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# SPARES
source $flow_dir/spares.tcl

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
# The constraints are read once the chains stand, so that queries for registers find the lockup latches.
source $flow_dir/scan_stitch.tcl
read_sdc $::env(LAYOUT_SDC)

# THRESHOLD VOLTAGE OF A LOOP
# A grade may name a loop that closes by threshold voltage and sizing alone (flow/vt_policy.tcl).
source $flow_dir/vt_policy.tcl
if {[info exists vt_loop_registers]} {
  apply_vt_loop_policy $vt_loop_registers $vt_loop_flavour
  estimate_parasitics -placement
  report_vt_loop "first placement"
}

# TIMING-DRIVEN PLACEMENT
set routability [expr {$place_routability_driven ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

save_stage 3_place
write_verilog $out/3_place.v

# REPORTS
if {[info exists vt_loop_registers]} {
  report_vt_loop placement
}
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place_limits.rpt

# SUPPLY DROP
# Static drop at the SS supply with default activity. The cluster is fed over its M6 pins, the top from
# bumps every 50 um on M9. A cluster's timing model carries no power, so the top's figure leaves out the
# clusters' current.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type $supply_feed
}

# HAND-OFF CHECKS
source $flow_dir/place_checks.tcl

# CONGESTION
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $out/3_place_congestion.rpt
