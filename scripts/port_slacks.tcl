source [file join [file dirname [info script]] layout_common.tcl]
# SESSION
# The environment names the level, the corner, the routed layout and its SPEF, and the file of interface
# groups (PORT SLACKS in scripts/checks.mk).
set level $::env(LAYOUT_LEVEL)
set corner $::env(LAYOUT_CORNER)
set db $::env(PORT_SLACKS_DB)
set spef $::env(PORT_SLACKS_SPEF)
set groups_file $::env(PORT_SLACKS_GROUPS)
set sdc $::env(LAYOUT_SDC)

# SCOPE
# The cluster times its own ports, and the top by default the pins of its cluster instances. PORT_SLACKS_SCOPE
# set to "ports" has the top time its own ports instead, by the tile's interface groups (constraints/
# jinghu_dsp.func.sdc), each with the edges that its pins stand on in the layout: the sample streams on the west
# and east edges of the row product's tile and on the north and south edges of the column derivative's, the
# register port on the west edge of both.
set scope [expr {$level eq "dsp_cluster" ? "ports" : "cluster pins"}]
if {[info exists ::env(PORT_SLACKS_SCOPE)] && $::env(PORT_SLACKS_SCOPE) ne ""} {
  set scope $::env(PORT_SLACKS_SCOPE)
}

proc verdict {} {
  check_verdict "PORT SLACKS" ": $::level $::corner"
}

# The budget table gives setup at the slow corner and hold at the fast one, and nothing at another corner.
if {![dict exists {SS max FF min} $corner]} {
  fail "no check at corner $corner: setup is judged at SS and hold at FF"
  verdict
}
if {$scope ni {ports "cluster pins"} || ($level eq "dsp_cluster" && $scope ne "ports")} {
  fail "no scope \"$scope\" for $level: the cluster times its ports, the top its ports or its cluster pins"
  verdict
}
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]

foreach file [list $db $spef $sdc $groups_file {*}$::env(LAYOUT_MACRO_LIB)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$failures > 0} {
  verdict
}

# GROUPS
# The groups are the cluster's interfaces as its func SDC sets them under PORTS BY INTERFACE, so that the
# figures follow the constraints without a second list. Every line that sets a group (set <interface>_inputs
# or _outputs) must be read, so that a group written another way is not left out unseen; the groups that
# were read are timed all the same.
set file [open $groups_file]
set group_lines [split [read $file] "\n"]
close $file
set groups {}
foreach line $group_lines {
  if {![regexp {^\s*set\s+\w+_(inputs|outputs)\s} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+_(inputs|outputs))\s+\[get_ports\s+\{([^\}]*)\}\]\s*$} $line -> name direction patterns]} {
    dict set groups $name [list $direction $patterns]
  } else {
    fail "$groups_file: group line not read: [string trim $line]"
  }
}
# The top's figures in the budget table are those into the cluster's pins, from the top's registers and from
# the other clusters, so the top times the input groups only.
if {$scope eq "cluster pins"} {
  set groups [dict filter $groups script {name group} {expr {[lindex $group 0] eq "inputs"}}]
}
if {![dict size $groups]} {
  fail "$groups_file sets no interface group that $level times"
  verdict
}

# INPUT DIGESTS
# The figures hold for the layout, parasitics and views whose sha256 is printed here.
foreach file [list $db $spef {*}$::env(LAYOUT_MACRO_LIB)] {
  puts "sha256 [lindex [exec sha256sum $file] 0] [file normalize $file]"
}

# ROUTED LAYOUT
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $db
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top reaches the cluster's ports through the pins of its instances, timed through the cluster's view of
# the session's corner.
if {$scope eq "ports"} {
  set prefixes {""}
  set noun port
  set objects ""
} else {
  set prefixes {}
  foreach instance [get_cells -quiet u_cluster*] {
    if {[get_property $instance ref_name] eq "dsp_cluster"} {
      lappend prefixes "[get_full_name $instance]/"
    }
  }
  if {![llength $prefixes]} {
    fail "$level has no instance u_cluster* of dsp_cluster"
    verdict
  }
  set noun pin
  set objects " of [llength $prefixes] clusters"
  puts "cluster instances: [join [lmap prefix $prefixes {string trimright $prefix /}] {, }]"
}

proc count {number} {
  return "$number $::noun[expr {$number == 1 ? "" : "s"}]$::objects"
}

# The edges of the die that a group's ports stand on, as the layout places them, for the top's own ports.
proc edges_of {ports} {
  if {$::level eq "dsp_cluster" || $::scope ne "ports"} {
    return ""
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges {}
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      dict set edges "no pin" 1
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach edge {west east south north} touches [list [expr {[$box xMin] <= [$die xMin]}] [expr {[$box xMax] >= [$die xMax]}] \
        [expr {[$box yMin] <= [$die yMin]}] [expr {[$box yMax] >= [$die yMax]}]] {
      if {$touches} {
        dict set edges $edge 1
      }
    }
  }
  set names [dict keys $edges]
  if {[llength $names] == 0} {
    return " inside the die"
  }
  set last [lindex $names end]
  set list [expr {[llength $names] == 1 ? $last : "[join [lrange $names 0 end-1] {, }] and $last"}]
  return " on the $list edge[expr {[llength $names] == 1 ? "" : "s"}]"
}

proc find_ports {pattern} {
  set found {}
  foreach prefix $::prefixes {
    if {$::scope eq "ports"} {
      lappend found {*}[get_ports -quiet $pattern]
    } else {
      lappend found {*}[get_pins -quiet $prefix$pattern]
    }
  }
  return $found
}

# The worst of the paths, as {slack startpoint endpoint}, or nothing. One path for each path group comes
# back, the worst of the group, so the least of them is the worst of all.
proc worst_path {side ports} {
  set paths [find_timing_paths $side $ports -path_delay $::delay]
  if {![llength $paths]} {
    return {}
  }
  lindex [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }]] 0
}

# WORST SLACK
# A line for each group, printed in the order of the groups once the output groups have their second figure.
set lines {}
set outputs {}
foreach {name group} $groups {
  lassign $group direction patterns
  set ports {}
  foreach pattern $patterns {
    set found [find_ports $pattern]
    if {![llength $found]} {
      fail "$name: $pattern matches no [expr {$scope eq "ports" ? "port" : "cluster pin"}]"
    }
    lappend ports {*}$found
  }
  if {![llength $ports]} {
    continue
  }
  set side [expr {$scope eq "cluster pins" ? "-to" : [dict get {inputs -from outputs -to} $direction]}]
  set worst [worst_path $side $ports]
  if {![llength $worst]} {
    fail "$name: no timed $check path [string trimleft $side -] its [count [llength $ports]]"
    continue
  }
  lassign $worst slack from to
  set line [format "%s %s %s worst slack %.1f ps, %s%s, from %s to %s" $name $check $corner $slack \
    [count [llength $ports]] [edges_of $ports] $from $to]
  if {$slack < 0} {
    fail [format "%s: %s misses by %.1f ps at %s" $name $check [expr {-$slack}] $corner]
  }
  dict set lines $name $line
  if {$scope eq "ports" && $direction eq "outputs"} {
    dict set outputs $name $ports
  }
}

# OUTPUT BUDGETS FROM THE REFERENCE REGISTER'S ARRIVAL
# An output delay with a reference pin has the router's timer capture at that pin's early arrival for setup
# and its late arrival for hold, less the clock's common path with the launching register. The cluster's
# output figures of signoff-4 in the budget table agree instead, to a few ps, with the budget counted from
# the pin's late arrival for setup and its early arrival for hold and no common-path credit, as the hand-off
# SDC counts the inputs (flow/handoff_sdc.tcl). So each output group gets that figure too, after the figures
# above: the session writes its constraints, and each output delay of the group's ports is set again as a
# number from its budget and its reference pin's arrival.
if {[dict size $outputs]} {
  set written [file join $::env(LAYOUT_OUT) ${level}_${corner}.sdc]
  file mkdir [file dirname $written]
  write_sdc $written
  set file [open $written]
  set written_lines [split [read $file] "\n"]
  close $file
  set budgets {}
  foreach line $written_lines {
    if {![string match "set_output_delay *-reference_pin *" $line]} {
      continue
    }
    if {![regexp {^set_output_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-(max|min)\s+(?:-add_delay\s+)?-reference_pin\s+\[get_pins\s+\{(.+)\}\]\s+\[get_ports\s+\{(.+)\}\]$} \
           $line -> budget clock side pin port]} {
      fail "$written: output delay not read: $line"
      verdict
    }
    dict set budgets $port $side [list $budget $clock $pin]
  }
  # Both sides become numbers, so that neither is left counting from the pin.
  set arrivals {}
  dict for {name ports} $outputs {
    set pins {}
    foreach port $ports {
      set port_name [get_full_name $port]
      if {![dict exists $budgets $port_name]} {
        continue
      }
      dict for {side budget} [dict get $budgets $port_name] {
        lassign $budget budget clock pin
        if {![dict exists $arrivals $clock,$pin]} {
          with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin]]
          if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
            fail "no rising arrival of $clock at $pin: $report"
            verdict
          }
          dict set arrivals $clock,$pin [list $early $late]
        }
        lassign [dict get $arrivals $clock,$pin] early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        set_output_delay [expr {$budget - $arrival}] -clock $clock -$side $port
        if {$side eq $delay} {
          lappend pins $pin
        }
      }
    }
    if {[llength $pins]} {
      set worst [worst_path -to $ports]
      if {![llength $worst]} {
        fail "$name: no timed $check path to its ports with the budget counted from the reference register"
        continue
      }
      lassign $worst slack from to
      dict append lines $name [format "; %.1f ps with the budget counted from the %s arrival at %s (from %s)" $slack \
        [expr {$delay eq "max" ? "late" : "early"}] [join [lsort -unique $pins] {, }] $from]
    }
  }
}
dict for {name line} $lines {
  puts $line
}

verdict
