# SLOW AND FAST CORNERS
# The stages from the clock tree on repair and report hold at both corners in one session, so each of the
# stage setup's views is read for the slow corner and again, by the same name with FF in place of SS, for
# the fast one. The SRAM's typical view stands in at both.
define_corners SS FF
rename read_liberty read_liberty_at_corner
proc read_liberty {file} {
  read_liberty_at_corner -corner SS $file
  read_liberty_at_corner -corner FF [regsub {_SS([_.])} $file {_FF\1}]
}
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_at_corner read_liberty

# FILLERS
# A filler takes the threshold implant of its neighbours, so each flavour in use is offered.
set fillers {}
foreach vt $::env(LAYOUT_VT) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# STAGE REPORTS
# A grade that names a loop for its threshold policy has the loop reported at each stage too.
source [file join [file dirname [info script]] vt_policy.tcl]
proc report_stage {stage} {
  if {[info exists ::vt_loop_registers]} {
    report_vt_loop $stage SS
  }
  report_design_area
  foreach corner {SS FF} {
    foreach delay {max min} {
      puts "corner $corner $delay"
      report_checks -corner $corner -path_delay $delay -format slack_only
    }
    report_clock_latency -corner $corner
    puts "mean clock arrival $corner [format %.1f [mean_clock_arrival clk $corner]]"
  }
  report_tns -max
  report_tns -min
  report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $::out/${stage}_setup.rpt
  foreach corner {SS FF} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
      > $::out/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/${stage}_limits.rpt
}
