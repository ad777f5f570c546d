set level $::env(LAYOUT_LEVEL)
set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(LAYOUT_OUT)/3_place.def"}]
source [file join [file dirname [info script]] layout_common.tcl]
# The spare areas and pitch are the variant's where it sets its own (LAYOUT_VARIANT).
source_level_settings $level
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set share_min 1
set share_max 2
# The change lists that the layout carries, oldest first (CHECK_CHANGES), for the layout of an ECO.
set change_lists [expr {[info exists ::env(CHECK_CHANGES)] ? $::env(CHECK_CHANGES) : ""}]

# DESIGN
read_layout $platform $::env(LAYOUT_MACRO_LEF) $def
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::micron}]
}
proc cell_type {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CELLS, SPARES AND REGISTERS
# Cells are all instances but fill, decap, taps and blocks. A register is a cell with a clock input,
# other than an integrated clock gate.
set cells 0
set spares {}
set groups {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {![regexp {^(spare_[0-9]+)_[a-z0-9]+_[0-9]+$} $name -> group]} {
      fail "$name is not named as spare_NN_<kind>_<n>"
      continue
    }
    lappend spares $inst
    dict lappend groups $group $inst
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      lappend registers $inst
      break
    }
  }
}

# CHANGE LISTS
# Each changed pin keeps its last change, as the ECO stages applied the lists in turn. A change is kept as
# {where verb target}: a connect's target is a net, a move's the driver's pin.
set changed [dict create]
foreach list_file $change_lists {
  if {[catch {open $list_file} stream]} {
    fail "cannot read the change list $list_file"
    continue
  }
  set line_number 0
  foreach line [split [read $stream] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    lassign $words verb pin target
    if {$verb ni {connect move} || [llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} $pin]} {
      fail "line $line_number of $list_file is no change that the ECO stage takes"
      continue
    }
    dict set changed $pin [list "line $line_number of $list_file" $verb $target]
  }
  close $stream
}

# Pins of spares that the lists name: inputs that left their tie, outputs that drive a load.
proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}
proc pin_of {pin} {
  return [string range $pin [expr {[string last / $pin] + 1}] end]
}
proc find_iterm {pin} {
  set inst [$::block findInst [instance_of $pin]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [pin_of $pin]]
}
set spare_inputs [dict create]
set spare_outputs [dict create]
dict for {pin change} $changed {
  lassign $change where verb target
  if {[string match spare_* [instance_of $pin]]} {
    dict set spare_inputs $pin $change
  }
  if {$verb eq "move" && [string match spare_* [instance_of $target]]} {
    dict lappend spare_outputs $target [list $pin $where]
  }
}
foreach pin [concat [dict keys $spare_inputs] [dict keys $spare_outputs]] {
  if {[find_iterm $pin] eq "NULL"} {
    fail "the change lists name $pin, which the layout does not hold"
  }
}

# MIX AND CONNECTIONS
# A spare that the lists name is held to them: each named input on the net that its change gives, each named
# output driving the loads moved onto it, and every other pin as in an unused spare.
if {[dict size $groups] == 0} {
  fail "the level has no spare groups"
}
set used {}
set tie_loads {}
set mix [concat {TIELOx1 TIEHIx1} $spare_mix]
set wanted {}
foreach type $mix {
  dict incr wanted $type
}
set spare_count {}
foreach type [dict keys $wanted] {
  dict set spare_count $type 0
}
set outlines {}
foreach group [lsort [dict keys $groups]] {
  set present {}
  set x0 {}
  foreach inst [dict get $groups $group] {
    set name [$inst getName]
    set type [cell_type [$inst getMaster]]
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    dict incr present $type
    dict incr spare_count $type
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set shown [expr {$net_name eq "" ? "no net" : $net_name}]
      if {[$iterm isInputSignal] && [dict exists $spare_inputs $name/$pin]} {
        lassign [dict get $spare_inputs $name/$pin] where verb target
        if {$verb eq "connect"} {
          set wanted_net $target
        } else {
          set driver [find_iterm $target]
          set wanted_net [expr {$driver eq "NULL" || [$driver getNet] eq "NULL" ? "" : [[$driver getNet] getName]}]
        }
        if {$net_name eq "" || $net_name ne $wanted_net} {
          fail "input $pin of $name is on $shown, not on [expr {$wanted_net eq "" ? "the net of $target" : $wanted_net}] as $where makes it"
        }
        lappend connections "$pin=$shown"
      } elseif {[$iterm isInputSignal]} {
        if {$net_name eq ""} {
          fail "input $pin of $name is open"
        } elseif {$net_name ni [list ${group}_tie_low ${group}_tie_high]} {
          fail "input $pin of $name is on $net_name, not on its group's tie nets"
        }
      } elseif {$type eq "TIELOx1" || $type eq "TIEHIx1"} {
        set tie [expr {$type eq "TIELOx1" ? "${group}_tie_low" : "${group}_tie_high"}]
        if {$net_name ne $tie} {
          fail "output $pin of $name is on $shown, not on $tie"
        }
        if {[dict exists $spare_outputs $name/$pin]} {
          foreach load [dict get $spare_outputs $name/$pin] {
            lappend tie_loads [list $name [lindex $load 0]]
          }
        }
      } elseif {[dict exists $spare_outputs $name/$pin]} {
        foreach load [dict get $spare_outputs $name/$pin] {
          lassign $load load_pin where
          set load_iterm [find_iterm $load_pin]
          if {$net_name eq ""} {
            fail "output $pin of $name drives no net, though $where moves $load_pin onto it"
          } elseif {$load_iterm ne "NULL" && [$load_iterm getNet] ne $net} {
            fail "$load_pin is not on $net_name, which $where moves it onto"
          }
        }
        lappend connections "$pin=$shown"
      } elseif {$net_name ne ""} {
        fail "output $pin of $name drives $net_name"
      }
    }
    if {[llength $connections] > 0 && $type ni {TIELOx1 TIEHIx1}} {
      lappend used [list $name $type [lsort $connections]]
    }
  }
  dict set outlines $group [list $x0 $y0 $x1 $y1]
  dict for {type count} $wanted {
    set found [expr {[dict exists $present $type] ? [dict get $present $type] : 0}]
    if {$found < $count} {
      fail "group $group has $found $type of the mix's $count"
    }
  }
}

# AREAS
set areas {}
foreach area $spare_areas {
  lappend areas [lmap value $area {expr {round($value * $micron)}}]
}
foreach inst $spares {
  set box [$inst getBBox]
  set inside 0
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    fail [format "%s at (%.3f, %.3f) lies outside the spare areas" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
  }
}

# SHARE
set spare_total [llength $spares]
set share [expr {$cells > 0 ? 100.0 * $spare_total / $cells : 0.0}]
set share_without [expr {$cells > $spare_total ? 100.0 * $spare_total / ($cells - $spare_total) : 0.0}]
if {$share < $share_min} {
  fail "the spares are under $share_min% of the cells"
} elseif {$share > $share_max} {
  fail "the spares are over $share_max% of the cells"
}

# PITCH SEEN
# Groups are measured at their centres, against the nearest group east and north in the same area.
set group_centres {}
dict for {group outline} $outlines {
  lassign $outline x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set index 0
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} {
      break
    }
    incr index
  }
  dict set group_centres $group [list $x $y $index]
}
lassign [lmap value $spare_pitch {expr {$value * $micron}}] pitch_x pitch_y
set steps_x {}
set steps_y {}
dict for {group position} $group_centres {
  lassign $position x y index
  set east {}
  set north {}
  dict for {other place} $group_centres {
    lassign $place ox oy oindex
    if {$oindex != $index} {
      continue
    }
    if {$ox > $x && abs($oy - $y) < $pitch_y / 2 && ($east eq "" || $ox - $x < $east)} {
      set east [expr {$ox - $x}]
    }
    if {$oy > $y && abs($ox - $x) < $pitch_x / 2 && ($north eq "" || $oy - $y < $north)} {
      set north [expr {$oy - $y}]
    }
  }
  if {$east ne ""} {
    lappend steps_x [um $east]
  }
  if {$north ne ""} {
    lappend steps_y [um $north]
  }
}
proc spread {steps} {
  if {[llength $steps] == 0} {
    return "none"
  }
  set steps [lsort -real $steps]
  set median [lindex $steps [expr {[llength $steps] / 2}]]
  return [format "%.2f (%.2f to %.2f, %d pairs)" $median [lindex $steps 0] [lindex $steps end] [llength $steps]]
}

# DISTANCE TO THE NEAREST SPARE
# Manhattan, centre to centre, for the register that lies farthest from a spare of each type.
set worst {}
if {[llength $registers] == 0} {
  fail "the level has no registers"
}
set used_names [lmap entry $used {lindex $entry 0}]
foreach type [dict keys $spare_count] {
  set places {}
  foreach inst $spares {
    if {[cell_type [$inst getMaster]] eq $type && [$inst getName] ni $used_names} {
      lappend places [centre $inst]
    }
  }
  if {[llength $places] == 0} {
    dict set worst $type {- - -}
    continue
  }
  set farthest -1
  foreach register $registers {
    lassign [centre $register] rx ry
    set nearest {}
    foreach place $places {
      lassign $place sx sy
      set distance [expr {abs($sx - $rx) + abs($sy - $ry)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_register $register
      set farthest_place [list $rx $ry]
    }
  }
  dict set worst $type [list [format %.2f [um $farthest]] [string map {\\ {}} [$farthest_register getName]] \
    [format "%.2f, %.2f" {*}[lmap value $farthest_place {um $value}]]]
}

# TABLES
proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set line [lmap width $widths column $header {format "%-*s" $width $column}]
  puts $rule
  puts [string trimright [join $line "  "]]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap width $widths value $row {format "%-*s" $width $value}] "  "]]
  }
  puts $rule
}

puts ""
puts "Spares of $level in $def"
puts ""
table {item value} [list \
  [list groups [dict size $groups]] \
  [list "spare cells" $spare_total] \
  [list "cells with spares" $cells] \
  [list "cells without spares" [expr {$cells - $spare_total}]] \
  [list "share of cells with spares" [format %.2f%% $share]] \
  [list "share of cells without spares" [format %.2f%% $share_without]] \
  [list "pitch x seen, um" [spread $steps_x]] \
  [list "pitch y seen, um" [spread $steps_y]] \
  [list "pitch set, um" [join $spare_pitch " x "]] \
  [list registers [llength $registers]]]
puts ""
set used_count [dict create]
foreach entry $used {
  dict incr used_count [lindex $entry 1]
}
set rows {}
dict for {type count} $spare_count {
  set mix_count [expr {[dict exists $wanted $type] ? [dict get $wanted $type] * [dict size $groups] : 0}]
  set taken [expr {[dict exists $used_count $type] ? [dict get $used_count $type] : 0}]
  lappend rows [list $type $count $mix_count $taken [expr {$count - $taken}] {*}[dict get $worst $type]]
}
table {cell spares "by the mix" used left "worst distance to one left, um" "farthest register" "its centre, um"} $rows
puts ""

# USED SPARES
# Ties stay on their tie nets and keep serving their groups, so they count as left; the loads that the lists
# moved onto them are listed apart.
if {[llength $change_lists] > 0} {
  set gates [expr {$spare_total - [dict get $spare_count TIELOx1] - [dict get $spare_count TIEHIx1]}]
  puts "Spares used by the change lists [join $change_lists {, }]: [llength $used] of $gates gates and\
    flip-flops, [expr {$gates - [llength $used]}] left"
  puts ""
  if {[llength $used] > 0} {
    table {spare cell connections} [lmap entry [lsort -index 0 $used] {list [lindex $entry 0] [lindex $entry 1] [join [lindex $entry 2] " "]}]
    puts ""
  }
  if {[llength $tie_loads] > 0} {
    table {tie "load moved onto it"} [lsort -index 0 $tie_loads]
    puts ""
  }
}

# VERDICT
if {$failures > 0} {
  puts "spare check of $level: $failures failures"
}
check_verdict SPARES
