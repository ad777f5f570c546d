# usage: run in a level's layout environment (eco_env of flow/eco.mk) with ECO_TIMING_DB, ECO_TIMING_SPEF and
# ECO_TIMING_REGISTERS, and where wanted ECO_TIMING_LOOP (the loop's registers), ECO_TIMING_RECORD (write this
# run's figures) and ECO_TIMING_BEFORE (the base run's figures, printed beside these).
source scripts/routed_timing.tcl

open_routed $::env(ECO_TIMING_DB) $::env(ECO_TIMING_SPEF)
set block [ord::get_db_block]

proc worst_slack {corner delay args} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $delay {*}$args] 0]
  if {$path eq ""} {
    return [list none -]
  }
  return [list [ps [$path slack]] [get_full_name [$path startpoint]]]
}

set record [dict create]

# ALU LOOP
if {[info exists ::env(ECO_TIMING_LOOP)]} {
  set loop [get_cells $::env(ECO_TIMING_LOOP)]
  dict set record loop [lindex [worst_slack SS max -from $loop -to $loop] 0]
}

# REGISTERS OF THE CHANGE
# Setup at SS and hold at FF of the paths into each register's D.
foreach name $::env(ECO_TIMING_REGISTERS) {
  set pin [get_pins $name/D]
  dict set record register $name setup [worst_slack SS max -to $pin]
  dict set record register $name hold [worst_slack FF min -to $pin]
}

# CLOCK NETS
# Every net that drives a clock pin of a register, clock gate or macro, with its clock pins, the worst slew at
# them and its routing rule.
set clock_nets [dict create]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_clocks -quiet [get_property $pin clocks]]] == 0} {
    continue
  }
  set name [get_full_name $net]
  set slew [get_property $pin slew_max]
  if {![dict exists $clock_nets $name]} {
    set rule [[$block findNet $name] getNonDefaultRule]
    dict set clock_nets $name [list 0 0.0 [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
  }
  lassign [dict get $clock_nets $name] sinks worst rule
  dict set clock_nets $name [list [incr sinks] [expr {max($worst, $slew)}] $rule]
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
dict set record clock_nets $clock_nets
dict set record arrivals [format "%.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# SKEW
foreach {corner check} {SS setup FF hold} {
  with_output_to_variable text {report_clock_skew -$check -corner $corner -digits 1}
  if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $text -> skew]} {
    error "no $check skew in the report at $corner"
  }
  dict set record skew $corner $skew
}

# REPORT
# A run with ECO_TIMING_BEFORE reads the base's record and prints both side by side.
if {[info exists ::env(ECO_TIMING_RECORD)]} {
  set stream [open $::env(ECO_TIMING_RECORD) w]
  puts $stream $record
  close $stream
}
set before [dict create]
if {[info exists ::env(ECO_TIMING_BEFORE)]} {
  set stream [open $::env(ECO_TIMING_BEFORE)]
  set before [read $stream]
  close $stream
}
proc was {keys} {
  return [expr {[dict exists $::before {*}$keys] ? [dict get $::before {*}$keys] : "-"}]
}

puts "ECO TIMING $::env(ECO_TIMING_DB) (before: [expr {[dict size $before] ? $::env(ECO_TIMING_BEFORE) : "none"}])"
if {[dict exists $record loop]} {
  puts [format "%-44s %12s %12s" "ALU loop, worst setup slack at SS (ps)" [was loop] [dict get $record loop]]
}
puts [format "%-44s %12s %12s  %s" "register D" "setup SS" "hold FF" "worst setup from"]
dict for {name checks} [dict get $record register] {
  lassign [dict get $checks setup] setup start
  lassign [dict get $checks hold] hold
  puts [format "%-44s %12s %12s  %s" $name $setup $hold $start]
  if {[dict size $before]} {
    puts [format "%-44s %12s %12s" "  before" [lindex [was [list register $name setup]] 0] \
      [lindex [was [list register $name hold]] 0]]
  }
}
puts [format "%-28s %8s %8s %10s %10s %10s %10s" "clock net that gained sinks" "sinks" "before" "slew ps" "before" \
  "rule" "before"]
dict for {name now} [dict get $record clock_nets] {
  lassign $now sinks slew rule
  lassign [was [list clock_nets $name]] old_sinks old_slew old_rule
  if {[dict size $before] && $old_sinks ne $sinks} {
    puts [format "%-28s %8s %8s %10.1f %10s %10s %10s" $name $sinks $old_sinks $slew \
      [expr {$old_slew eq "" ? "-" : [format %.1f $old_slew]}] $rule $old_rule]
  }
}
foreach corner {SS FF} {
  puts [format "%-44s %12s %12s" "clock skew at $corner (ps)" [was [list skew $corner]] [dict get $record skew $corner]]
}
lassign [dict get $record arrivals] first last
lassign [was arrivals] old_first old_last
puts [format "%-44s %12s %12s" "register clock arrivals at SS, earliest (ps)" $old_first $first]
puts [format "%-44s %12s %12s" "register clock arrivals at SS, latest (ps)" $old_last $last]
