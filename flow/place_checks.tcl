set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

# CONSTRAINTS
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
# A reset pin that a synchronizer samples has no clock, so check_setup lists the first stage's D pin as
# unconstrained, although set_max_delay bounds the pin's path to it. Such an endpoint passes only if its worst
# path is timed in the max_delay group; every other listed endpoint fails. A long list is not searched.
check_setup -unconstrained_endpoints -verbose > $out/3_place_unconstrained.rpt
set stream [open $out/3_place_unconstrained.rpt]
set unconstrained_lines [split [read $stream] "\n"]
close $stream
set listed {}
foreach line $unconstrained_lines {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend listed $endpoint
  } elseif {$line ne "" && ![regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $line]} {
    lappend failures "unread line in 3_place_unconstrained.rpt: $line"
  }
}
set unbounded [llength $listed]
if {$unbounded <= 16} {
  set unbounded 0
  foreach endpoint $listed {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $endpoint]]
    set paths ""
    if {$pin ne ""} {
      with_output_to_variable paths [list report_checks -to $pin -path_delay max -format end]
    }
    if {[regexp {max_delay/setup group} $paths]} {
      puts "bounded by set_max_delay alone: $endpoint"
    } else {
      incr unbounded
    }
  }
}
if {$unbounded > 0} {
  lappend failures "unconstrained endpoints, see 3_place_unconstrained.rpt"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach edge [list [$box xMin] [$box yMin]] {
    if {$edge % [$tech getManufacturingGrid] != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/3_place_grid_$net.rpt}]} {
    lappend failures "supply net $net is not connected, see 3_place_grid_$net.rpt"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] hand-off checks failed"
}
puts "hand-off checks: constraints, macros and supplies pass"
