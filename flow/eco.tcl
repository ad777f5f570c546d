source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routing.tcl]

set base $::env(ECO_BASE)
set changes_file $::env(ECO_CHANGES)
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"}]
if {!$check_only && [file normalize $base] eq [file normalize $out/5_route.odb]} {
  error "the ECO would overwrite its base $base"
}
read_db $base
set block [ord::get_db_block]

# LOOK-UPS
proc split_pin {text} {
  set slash [string last / $text]
  if {$slash < 1 || $slash == [string length $text] - 1} {
    error "$text is not an instance and pin"
  }
  return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

proc find_pin {text} {
  lassign [split_pin $text] inst_name pin_name
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

proc find_signal_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "$name is a power net"
  }
  return $net
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# CHANGE LIST
# Only connections may change. Each line is checked on its own, and the first finding of a line is
# reported. A change is kept as {line pin net driver}: a connect has no driver, and a move's net is NULL
# where its driver drives no net yet.
proc check_change {verb operands} {
  switch -- $verb {
    connect {
      if {[llength $operands] != 2} {
        error "connect takes a spare's input pin and a net"
      }
      lassign $operands pin_text net_text
      set inst_name [lindex [split_pin $pin_text] 0]
      if {![string match spare_* $inst_name]} {
        error "$inst_name is not a spare cell"
      }
      set iterm [find_pin $pin_text]
      if {![$iterm isInputSignal]} {
        error "$pin_text is not an input"
      }
      set old_net [$iterm getNet]
      if {$old_net eq "NULL" || ![is_tie_net $old_net]} {
        error "$pin_text is not on a tie net"
      }
      set net [find_signal_net $net_text]
      if {$net eq $old_net} {
        error "$pin_text is on $net_text already"
      }
      return [list $iterm $net NULL]
    }
    move {
      if {[llength $operands] != 2} {
        error "move takes a load's input pin and a driver's output pin"
      }
      lassign $operands pin_text driver_text
      set iterm [find_pin $pin_text]
      if {![$iterm isInputSignal]} {
        error "$pin_text is not an input"
      }
      set old_net [$iterm getNet]
      if {$old_net ne "NULL" && [$old_net getSigType] in {POWER GROUND}} {
        error "[$old_net getName] is a power net"
      }
      set driver [find_pin $driver_text]
      if {![$driver isOutputSignal]} {
        error "$driver_text is not an output"
      }
      set net [$driver getNet]
      if {$net eq "NULL"} {
        set new_name eco_[[$driver getInst] getName]_[[$driver getMTerm] getName]
        if {[$::block findNet $new_name] ne "NULL"} {
          error "$driver_text drives no net, and a net $new_name exists already"
        }
      } elseif {[$net getSigType] in {POWER GROUND}} {
        error "[$net getName] is a power net"
      } elseif {$net eq $old_net} {
        error "$pin_text is on [$net getName] already"
      }
      return [list $iterm $net $driver]
    }
    default {
      error "$verb is not a metal-only change"
    }
  }
}

set changes {}
set findings {}
set changed_pins [dict create]
set line_number 0
set list_stream [open $changes_file]
foreach line [split [read $list_stream] \n] {
  incr line_number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $words] == 0} {
    continue
  }
  if {[catch {check_change [lindex $words 0] [lrange $words 1 end]} change]} {
    lappend findings "line $line_number: $change"
    continue
  }
  set pin [lindex $change 0]
  if {[dict exists $changed_pins $pin]} {
    lappend findings "line $line_number: [lindex $words 1] is changed on line [dict get $changed_pins $pin] too"
    continue
  }
  dict set changed_pins $pin $line_number
  lappend changes [list $line_number {*}$change]
}
close $list_stream

if {[llength $findings] > 0} {
  foreach finding $findings {
    puts "FAIL $finding"
  }
  error "ECO refused: $changes_file, nothing changed"
}
puts "[llength $changes] changes in $changes_file on $base"

# GUARD
# Every instance keeps its master, place, orientation and status, and none comes or goes.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $snapshot
}

proc guard_findings {before when} {
  set after [placement_snapshot]
  set findings {}
  if {[dict size $after] != [dict size $before]} {
    lappend findings "guard $when: [dict size $before] instances became [dict size $after]"
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend findings "guard $when: $name is gone"
    } else {
      lassign $state master location orient status
      lassign [dict get $after $name] new_master new_location new_orient new_status
      if {$new_master ne $master} {
        lappend findings "guard $when: $name is $new_master, was $master"
      }
      if {$new_location ne $location} {
        lappend findings "guard $when: $name lies at ($new_location), was at ($location)"
      }
      if {$new_orient ne $orient} {
        lappend findings "guard $when: $name is $new_orient, was $orient"
      }
      if {$new_status ne $status} {
        lappend findings "guard $when: $name is $new_status, was $status"
      }
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend findings "guard $when: $name is new"
    }
  }
  return $findings
}

# EDITS
# The spares and their tie nets are dont_touch, which also bars their connections from change, so the
# flag is cleared for the one edit and set back.
proc join_net {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Each change is noted as {verb pin line old_net new_net} for the summary.
proc apply_changes {changes} {
  set touched [dict create]
  set ::change_notes {}
  foreach change $changes {
    lassign $change line_number iterm net driver
    if {$driver ne "NULL" && [$driver getNet] eq "NULL"} {
      set net [odb::dbNet_create $::block eco_[[$driver getInst] getName]_[[$driver getMTerm] getName]]
      join_net $driver $net
    } elseif {$driver ne "NULL"} {
      set net [$driver getNet]
    }
    set old_net [$iterm getNet]
    join_net $iterm $net
    lappend ::change_notes [list [expr {$driver eq "NULL" ? "connect" : "move"}] [pin_name $iterm] $line_number \
      [net_name $old_net] [$net getName]]
    foreach touched_net [list $old_net $net] {
      if {$touched_net ne "NULL"} {
        dict set touched [$touched_net getName] $touched_net
      }
    }
  }
  return $touched
}

proc print_changes {} {
  foreach note $::change_notes {
    lassign $note verb pin line_number old_name new_name
    puts "$verb $pin (line $line_number): $old_name -> $new_name"
  }
}

# A net's wire is known by its length and its number of entries, enough to tell which nets the router
# touched beyond the changes.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $signatures
}

# CHECK ONLY
if {$check_only} {
  set before [placement_snapshot]
  apply_changes $changes
  set findings [guard_findings $before "after the edits"]
  foreach finding $findings {
    puts "FAIL $finding"
  }
  if {[llength $findings] > 0} {
    error "ECO check failed"
  }
  print_changes
  puts "ECO CHECK PASS: [llength $changes] changes apply to $base, nothing routed or written"
  exit
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values
set_propagated_clock [all_clocks]

# EMPTY LIST
# The base is copied, not written again, so that the frozen layout comes through bit for bit.
if {[llength $changes] == 0} {
  file copy -force $base $out/5_route.odb
  write_def $out/5_route.def
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_route.spef
  read_spef $out/5_route.spef
  report_stage 5_route
  puts "rerouted: none, the base is copied to $out/5_route.odb"
  puts "ECO PASS"
  exit
}

# ROUTING SETTINGS
route_settings

# EDITS AND GLOBAL ROUTE
set before [placement_snapshot]
set wires_before [wire_signatures]
global_route -start_incremental
set touched [apply_changes $changes]
set findings [guard_findings $before "after the edits"]
if {[llength $findings] > 0} {
  foreach finding $findings {
    puts "FAIL $finding"
  }
  error "ECO stopped before routing"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
# The router can stop on a pin without access (DRT-1231) on a net that was not touched. That net's wires
# are destroyed as well and the route is run once more. The router names only the pin, so its log is kept.
proc route_in_detail {} {
  set failed [catch {
    tee -variable ::route_log [detailed_route_command]
  } message]
  return [expr {$failed ? $message : ""}]
}
set message [route_in_detail]
if {[string match *DRT-1231* $message]} {
  set blocked [dict create]
  foreach line [regexp -all -inline -line {.*DRT-1231.*} $route_log] {
    foreach word [regexp -all -inline {\S+/\S+} $line] {
      if {![catch {find_pin [string trimright $word .]} iterm] && [$iterm getNet] ne "NULL"} {
        dict set blocked [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  if {[dict size $blocked] == 0} {
    error "detailed route stopped with DRT-1231 on a pin that could not be found in its log"
  }
  dict for {name net} $blocked {
    puts "$name has a pin without access, its wires are destroyed and routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name $net
  }
  set message [route_in_detail]
}
if {$message ne ""} {
  error "detailed route failed: $message"
}
check_placement
global_connect

# JUDGEMENT
set findings [guard_findings $before "after routing"]
set violations [regexp -all -line {^violation type} [read [set drc_stream [open $out/5_route_drc.rpt]]]]
close $drc_stream
if {$violations > 0} {
  lappend findings "$violations routing violations left, see $out/5_route_drc.rpt"
}
if {[llength $findings] > 0} {
  foreach finding $findings {
    puts "FAIL $finding"
  }
  write_db $out/5_eco_failed.odb
  error "ECO not written"
}

# The router's patches are lost in extraction, so the database is written first.
save_stage 5_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
report_stage 5_route

# PATHS THROUGH THE CHANGE
# The worst setup path at SS and hold path at FF through any net that the list touched, for the run record.
set through_change {}
if {[dict size $touched] > 0} {
  set changed_nets [get_nets [dict keys $touched]]
  foreach {corner delay} {SS max FF min} {
    report_checks -corner $corner -path_delay $delay -through $changed_nets -format full_clock_expanded \
      > $out/5_eco_${delay}_$corner.rpt
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -through $changed_nets] 0]
    lappend through_change [format "changed nets, worst %s path at %s: slack %s ps from %s to %s" $delay $corner \
      [sta::format_time [$path slack] 1] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# SUMMARY
proc name_list {names} {
  set names [lsort $names]
  if {[llength $names] == 0} {
    return none
  } elseif {[llength $names] > 20} {
    return "[llength $names] nets ([lrange $names 0 19] ...)"
  }
  return "[llength $names] nets ($names)"
}
set moved {}
set first_routed {}
dict for {name signature} [wire_signatures] {
  if {[dict exists $touched $name]} {
    continue
  } elseif {![dict exists $wires_before $name]} {
    lappend first_routed $name
  } elseif {[dict get $wires_before $name] ne $signature} {
    lappend moved $name
  }
}
print_changes
puts "rerouted: [name_list [dict keys $touched]]"
puts "rerouted by the router beyond the changes: [name_list $moved]"
puts "routed for the first time, without wires in the base: [name_list $first_routed]"
puts "routing violations: 0, database $out/5_route.odb"
foreach line $through_change {
  puts $line
}
puts "ECO PASS"
