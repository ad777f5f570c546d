source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] congestion.tcl]
source [file join [file dirname [info script]] routing.tcl]

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
route_settings

# GLOBAL ROUTE
# The router writes its congestion report only where overflow is left.
set congestion $out/5_route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin
# With the scan enable held at 0 the timer gives its tree no slew, so the repair above cannot see a slow enable
# net. A level that sets repair_enable_tree repairs the tree's slew and load while the enable is free.
if {[info exists repair_enable_tree] && $repair_enable_tree} {
  repair_design
}

# ENABLE TREE DRIVERS
# A level that sets resize_enable_tree upsizes instead, with the enable free, each buffer or inverter of the
# enable's tree that drives a pin over its slew limit, a step at a time, and leaves every other net as repair
# left it. Repairing the whole design with the enable free cost a top 43 ps of setup (runs/signoff-10.rst).
if {[info exists resize_enable_tree] && $resize_enable_tree} {
  set block [ord::get_db_block]
  set tree {}
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend tree [$inst getName]
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  # The next size up of each buffer and inverter: the ladders x2 x3 x4 x5 x6f x8 x10 x12f x16f and x1 x2 x3 x4 x5
  # x6 x8 x11 x13, with BUFx4f and BUFx12 stepping to the ladder's next size above them. The largest sizes have
  # none and stay.
  set next_size {
    BUF {x2 x3 x3 x4 x4 x5 x4f x5 x5 x6f x6f x8 x8 x10 x10 x12f x12 x12f x12f x16f}
    INV {x1 x2 x2 x3 x3 x4 x4 x5 x5 x6 x6 x8 x8 x11 x11 x13}
  }
  set resized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -global_routing
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $text] {
      set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $tree && [[$iterm getInst] getName] ni $drivers} {
          lappend drivers [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $drivers] == 0} {
      break
    }
    foreach name $drivers {
      set master [[[$block findInst $name] getMaster] getName]
      regexp {^(BUF|INV)(x[0-9a-z]+)_(.*)$} $master -> kind drive tail
      if {[dict exists $next_size $kind $drive]} {
        replace_cell $name ${kind}[dict get $next_size $kind $drive]_$tail
        incr resized
      }
    }
  }
  puts "enable tree: [llength $tree] buffers and inverters, $resized steps of upsizing"
}
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental

# PORT BUFFERS
# Repair can leave logic straight on an input port, which the sign-off's electrical check refuses, so such
# a port gets a buffer ahead of all its loads again. The scan enable is held in every mode and never
# switches, so it is left as it is.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    puts "port buffer on [$bterm getName]"
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name port_buffer
  }
}
detailed_placement
# The router leaves the first route's report in place when the second leaves no overflow, so only the
# second one's report may be judged.
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage 5_global

# JUDGEMENT AT GLOBAL ROUTE
# Detailed routing starts only without overflow and on a timing that is nearly met at both corners,
# judged on the clocks' own path groups. Bounds set by exceptions are reported beside them.
proc group_slacks {delay} {
  set slacks {}
  foreach corner {SS FF} {
    with_output_to_variable text [list report_checks -corner $corner -path_delay $delay -format slack_only]
    foreach {line group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9.]+)$} $text] {
      if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} {
        dict set slacks $group $slack
      }
    }
  }
  return $slacks
}
set failures {}
if {[catch {congestion_edges $congestion $route_reserve} edges]} {
  lappend failures $edges
} else {
  lassign $edges within_reserve over_reserve
  puts "global route: $within_reserve edges over the adjusted capacity within the reserve, $over_reserve beyond it"
  if {$over_reserve > 0} {
    lappend failures "$over_reserve edges overflow beyond the reserve, see $congestion"
  }
}
foreach {delay bound} {max -20 min -5} {
  dict for {group slack} [group_slacks $delay] {
    puts "global route: $delay slack of $group $slack ps"
    if {[llength [get_clocks -quiet $group]] > 0 && $slack < $bound} {
      lappend failures "$delay slack of $group is $slack ps"
    }
  }
}
if {[llength $failures] > 0} {
  write_db $out/5_global.odb
  error "not routed in detail: [join $failures {, }]"
}

# DETAILED ROUTE
{*}[detailed_route_command]
check_placement
global_connect

# The router's patches are lost in extraction, so the database is written first.
save_stage 5_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
report_stage 5_route
