source [file join [file dirname [info script]] .. flow setup.tcl]

set sdc $::env(HANDOFF_TIMED_SDC)
set case "[lindex [split [file tail $sdc] .] 1] $corner"
set failures 0

# ROUTED LAYOUT
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# WORST SLACK
# Over all paths, and apart over the paths into outputs and from inputs, where the written file resolves
# the delays. The paths come one for each path group.
proc worst_path_slack {paths} {
  if {$paths eq ""} {
    return none
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

set figures {}
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  dict set figures "$check worst slack" [worst_slack -$delay]
  dict set figures "$check worst slack at outputs" \
    [worst_path_slack [find_timing_paths -to [all_outputs] -path_delay $delay]]
  dict set figures "$check worst slack from inputs" \
    [worst_path_slack [find_timing_paths -from [all_inputs] -path_delay $delay]]
}
dict for {name value} $figures {
  puts "$case $name [expr {$value eq "none" ? $value : [format %.3f $value]}]"
}
set file [open $::env(HANDOFF_FIGURES) w]
puts $file $figures
close $file

# COMPARISON
# The written file must time as its source does, to the ps.
if {![info exists ::env(HANDOFF_SOURCE_FIGURES)]} {
  exit 0
}
set file [open $::env(HANDOFF_SOURCE_FIGURES)]
set source_figures [read $file]
close $file
dict for {name value} $figures {
  if {![dict exists $source_figures $name]} {
    puts "FAIL $case: the source gave no $name"
    incr failures
    continue
  }
  set source_value [dict get $source_figures $name]
  if {$value eq "none" || $source_value eq "none"} {
    set same [expr {$value eq $source_value}]
    puts "compare $case $name: source $source_value, written $value"
  } else {
    set same [expr {abs($value - $source_value) < 0.5}]
    puts [format "compare %s %s: source %.3f ps, written %.3f ps" $case $name $source_value $value]
  }
  if {!$same} {
    puts "FAIL $case: $name differs"
    incr failures
  }
}
puts "HANDOFF SDC [expr {$failures == 0 ? "PASS" : "FAIL"}]: $level $case"
exit [expr {$failures != 0}]
