# LANE USAGE
# The global route's usage of M3 and M4 in the lanes of the top's station column (doc/floorplan.rst, "Parity
# derivative", Lanes), read from a placed database with the place stage's global route run again in this session.
# Nothing is written back to the database.
#
# Run in the top's layout environment (LAYOUT_VARIANT names the variant whose settings are read) with
#   LANE_USAGE_DB            the placed database (.odb, or a .def read over the level's LEFs)
#   LANE_USAGE_STAGE_REPORT  the place stage's congestion report, which this session's must equal (default: beside
#                            the database, <name>_congestion.rpt); "none" skips the comparison, and says so
#   LANE_USAGE_LAYERS        the layers to read (default M3 M4)
#
# LANES
# The lanes come from the macros' placed boxes, not from coordinates:
#   * each instruction-memory macro (blocks named u_imem.*) has a lane on each side, from the nearest bank macro
#     (blocks named u_bank*) whose height overlaps it to the macro's edge, as tall as the macro;
#   * a half of the station column (south or north of the channel) that holds no instruction-memory macro is one lane
#     between the bank columns, as tall as that half's banks;
#   * the passage at the channel runs between the bank columns' inner edges, from the highest top of the station
#     column's macros below the channel between the cluster rows (blocks named u_cluster*) to the lowest bottom above it.
# Each lane keeps the gcells that lie wholly inside it. A lane that cannot be found (a macro or column missing, a
# macro in the way, a lane narrower than a gcell) and a layer that the route cannot use stop the script before the
# route, each with a FAIL line.
#
# USAGE
# An edge between two gcells on a layer carries the nets whose guides on that layer run across it (each net once),
# against its tracks that no supply shape, routing obstruction or macro covers at the edge, less the place stage's
# layer adjustment (25%, as flow/place.tcl sets it). A lane is read in cuts across the layer's direction, one at
# every gcell boundary inside the lane: for a vertical layer each horizontal boundary across the lane's width, for a
# horizontal layer each vertical boundary over its height. Printed for each lane and layer: the mean of the cuts'
# usage, the worst cut, and the worst single edge with its lower-left corner.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir congestion.tcl]

set place_adjustment 0.25
set memory_pattern u_imem.*
set bank_pattern u_bank*
set cluster_pattern u_cluster*
set layer_names [expr {[info exists ::env(LANE_USAGE_LAYERS)] ? $::env(LANE_USAGE_LAYERS) : "M3 M4"}]

source [file join [file dirname [info script]] layout_common.tcl]
proc stop_on_failures {} {
  if {$::failures > 0} {
    check_verdict "LANE USAGE"
  }
}

# DATABASE
set db_file $::env(LANE_USAGE_DB)
if {![file exists $db_file]} {
  puts "FAIL no database $db_file"
  puts "LANE USAGE FAIL"
  exit 1
}
if {[file extension $db_file] eq ".def"} {
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set tech [$block getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::micron}]
}

# LAYERS
# Each layer must be a routing layer among the global route's signal layers, with a track grid.
lassign [split $signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set layers {}
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    fail "no layer $name in the technology"
    continue
  }
  if {[$layer getType] ne "ROUTING"} {
    fail "layer $name is not a routing layer"
    continue
  }
  if {[$layer getRoutingLevel] < $lowest_level || [$layer getRoutingLevel] > $highest_level} {
    fail "layer $name is not among the global route's signal layers $signal_layers"
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || $grid eq ""} {
    fail "layer $name has no track grid in the database"
    continue
  }
  set direction [$layer getDirection]
  if {$direction ni {VERTICAL HORIZONTAL}} {
    fail "layer $name has no preferred direction"
    continue
  }
  # The tracks of a vertical layer stand at x, those of a horizontal one at y.
  set tracks [lsort -integer -unique [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]]
  lappend layers $name
  dict set layer_info $name [dict create layer $layer direction $direction tracks $tracks]
}
if {[llength $layers] == 0 && [llength $failures] == 0} {
  fail "no layer to read"
}

# MACROS
proc boxes_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend found [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -index 0 $found]
}
proc overlap {low0 high0 low1 high1} {
  return [expr {$low0 < $high1 && $low1 < $high0}]
}
set memories [boxes_of $memory_pattern]
set banks [boxes_of $bank_pattern]
set clusters [boxes_of $cluster_pattern]
set missing 0
foreach {kind list} [list "instruction-memory macro ($memory_pattern)" $memories "bank macro ($bank_pattern)" $banks \
  "cluster ($cluster_pattern)" $clusters] {
  if {[llength $list] == 0} {
    fail "no $kind in the database"
    set missing 1
  }
}
if {$missing} {
  stop_on_failures
}

# CHANNEL
# The gap between the cluster rows: the one break in the union of the clusters' heights.
set spans [lsort -integer -index 0 [lmap cluster $clusters {list [lindex $cluster 2] [lindex $cluster 4]}]]
set gaps {}
set reach [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  lassign $span bottom top
  if {$bottom > $reach} {
    lappend gaps [list $reach $bottom]
  }
  set reach [expr {max($reach, $top)}]
}
if {[llength $gaps] != 1} {
  fail "the clusters leave [llength $gaps] gaps between their rows, not one channel"
  stop_on_failures
}
lassign [lindex $gaps 0] channel_bottom channel_top
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]

# STATION COLUMN
# Between the inner edges of the bank columns, the banks west and east of the instruction-memory macros' mean centre.
set memory_centre [expr {[tcl::mathop::+ {*}[lmap memory $memories {expr {[lindex $memory 1] + [lindex $memory 3]}}]] \
  / (2.0 * [llength $memories])}]
set west_edges [lmap bank $banks {expr {[lindex $bank 1] + [lindex $bank 3] < 2 * $memory_centre ? [lindex $bank 3] : [continue]}}]
set east_edges [lmap bank $banks {expr {[lindex $bank 1] + [lindex $bank 3] > 2 * $memory_centre ? [lindex $bank 1] : [continue]}}]
if {[llength $west_edges] == 0 || [llength $east_edges] == 0} {
  fail "no bank column [expr {[llength $west_edges] == 0 ? "west" : "east"}] of the instruction-memory macros"
  stop_on_failures
}
set column_west [tcl::mathfunc::max {*}$west_edges]
set column_east [tcl::mathfunc::min {*}$east_edges]

set lanes {}
# $lanes holds {name x0 y0 x1 y1} in database units, before the gcells are taken.
foreach memory $memories {
  lassign $memory name mx0 my0 mx1 my1
  foreach bank $banks {
    lassign $bank bank_name bx0 by0 bx1 by1
    if {[overlap $mx0 $mx1 $bx0 $bx1] && [overlap $my0 $my1 $by0 $by1]} {
      fail "$name overlaps $bank_name: no lane beside it"
    }
  }
  foreach side {west east} {
    set bound {}
    foreach bank $banks {
      lassign $bank bank_name bx0 by0 bx1 by1
      if {![overlap $my0 $my1 $by0 $by1]} {
        continue
      }
      if {$side eq "west" && $bx1 <= $mx0} {
        set bound [expr {$bound eq "" ? $bx1 : max($bound, $bx1)}]
      } elseif {$side eq "east" && $bx0 >= $mx1} {
        set bound [expr {$bound eq "" ? $bx0 : min($bound, $bx0)}]
      }
    }
    if {$bound eq ""} {
      fail "no bank $side of $name beside its height: no lane $side of it"
      continue
    }
    if {$side eq "west"} {
      lappend lanes [list "$side of $name" $bound $my0 $mx0 $my1]
    } else {
      lappend lanes [list "$side of $name" $mx1 $my0 $bound $my1]
    }
  }
}
# A half of the column without an instruction-memory macro is one lane between the bank columns.
foreach half {south north} {
  set held 0
  foreach memory $memories {
    set centre [expr {([lindex $memory 2] + [lindex $memory 4]) / 2.0}]
    if {($half eq "south") == ($centre < $channel_middle)} {
      set held 1
    }
  }
  if {$held} {
    continue
  }
  set heights {}
  foreach bank $banks {
    lassign $bank bank_name bx0 by0 bx1 by1
    if {($half eq "south") == (($by0 + $by1) / 2.0 < $channel_middle)} {
      lappend heights $by0 $by1
    }
  }
  if {[llength $heights] == 0} {
    fail "no bank in the $half half of the station column"
    continue
  }
  lappend lanes [list "$half half, no macro" $column_west [tcl::mathfunc::min {*}$heights] $column_east \
    [tcl::mathfunc::max {*}$heights]]
}
# The passage at the channel.
set below {}
set above {}
foreach macro [concat $memories $banks] {
  lassign $macro name x0 y0 x1 y1
  if {$x0 > $column_east || $x1 < $column_west} {
    continue
  }
  if {($y0 + $y1) / 2.0 < $channel_middle} {
    lappend below $y1
  } else {
    lappend above $y0
  }
}
if {[llength $below] == 0 || [llength $above] == 0} {
  fail "no station macro [expr {[llength $below] == 0 ? "south" : "north"}] of the channel: no passage"
} else {
  lappend lanes [list "passage at the channel" $column_west [tcl::mathfunc::max {*}$below] $column_east \
    [tcl::mathfunc::min {*}$above]]
}

# A lane must not be empty and must hold no macro. Its gcells are taken after the route, which makes the grid.
foreach lane $lanes {
  lassign $lane name x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    fail [format "lane %s is empty: (%.3f, %.3f) to (%.3f, %.3f) um" $name [um $x0] [um $y0] [um $x1] [um $y1]]
    continue
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlap $x0 $x1 [$box xMin] [$box xMax]] && [overlap $y0 $y1 [$box yMin] [$box yMax]]} {
      fail "lane $name holds the macro [$inst getName]"
    }
  }
}
stop_on_failures

# GLOBAL ROUTE
# As the place stage routes its placement: its constraints, wire values and estimate, its layers and adjustment,
# and its options. Its congestion report must be the stage's, byte for byte, so that the guides read below are the
# route that the stage judged.
read_sdc $::env(LAYOUT_SDC)
set_wire_values
estimate_parasitics -placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $place_adjustment
file mkdir $out
set report $out/lane_usage_congestion.rpt
file delete -force $report
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_report_file $report
set over [tcl::mathop::+ {*}[congestion_edges $report 0.0]]
set stage_report [expr {[info exists ::env(LANE_USAGE_STAGE_REPORT)] ? $::env(LANE_USAGE_STAGE_REPORT) : \
  "[file rootname $db_file]_congestion.rpt"}]
proc file_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}
if {$stage_report eq "none"} {
  set route_note "not compared with a place stage's report"
} elseif {![file exists $stage_report]} {
  fail "no place stage congestion report $stage_report to compare the route with"
  set route_note "no place stage report"
} elseif {[file_text $stage_report] ne [file_text $report]} {
  fail "this session's congestion report $report differs from the place stage's $stage_report"
  set route_note "report differs from $stage_report"
} else {
  set route_note "congestion report the same as $stage_report"
}

# The gcell boundaries, with the die's far edges closing the last gcells.
set gcell_grid [$block getGCellGrid]
set die [$block getDieArea]
set grid_x [concat [$gcell_grid getGridX] [$die xMax]]
set grid_y [concat [$gcell_grid getGridY] [$die yMax]]

# The gcells wholly inside each lane: columns c0..c1 and rows r0..r1, by index.
proc inside {grid low high} {
  set first -1
  set last -1
  for {set index 0} {$index < [llength $grid] - 1} {incr index} {
    if {[lindex $grid $index] >= $low && [lindex $grid $index+1] <= $high} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
  }
  return [list $first $last]
}
set lane_cells {}
foreach lane $lanes {
  lassign $lane name x0 y0 x1 y1
  lassign [inside $grid_x $x0 $x1] c0 c1
  lassign [inside $grid_y $y0 $y1] r0 r1
  if {$c0 < 0 || $r0 < 0 || $c1 == $c0 || $r1 == $r0} {
    fail [format "lane %s, (%.3f, %.3f) to (%.3f, %.3f) um, holds fewer than two gcells across or along" $name \
      [um $x0] [um $y0] [um $x1] [um $y1]]
    continue
  }
  lappend lane_cells [list $name $c0 $r0 $c1 $r1]
}
stop_on_failures
set cols [tcl::mathfunc::min {*}[lmap lane $lane_cells {lindex $lane 1}]]
set cole [tcl::mathfunc::max {*}[lmap lane $lane_cells {lindex $lane 3}]]
set rows [tcl::mathfunc::min {*}[lmap lane $lane_cells {lindex $lane 2}]]
set rowe [tcl::mathfunc::max {*}[lmap lane $lane_cells {lindex $lane 4}]]

# DEMAND
# For each layer, the nets whose guides run across each gcell edge: a vertical layer's edge (c,b) lies between rows
# b-1 and b in column c, a horizontal layer's edge (b,r) between columns b-1 and b in row r.
proc index_of {grid value} {
  return [expr {[lsearch -integer -sorted -bisect $grid $value]}]
}
set guided 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr guided
  set crossed {}
  foreach guide $guides {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} {
      continue
    }
    set box [$guide getBox]
    set gc0 [index_of $grid_x [$box xMin]]
    set gc1 [index_of $grid_x [expr {[$box xMax] - 1}]]
    set gr0 [index_of $grid_y [$box yMin]]
    set gr1 [index_of $grid_y [expr {[$box yMax] - 1}]]
    if {$gc1 < $cols || $gc0 > $cole || $gr1 < $rows || $gr0 > $rowe} {
      continue
    }
    if {[dict get $layer_info $name direction] eq "VERTICAL"} {
      for {set c [expr {max($gc0, $cols)}]} {$c <= min($gc1, $cole)} {incr c} {
        for {set b [expr {max($gr0 + 1, $rows)}]} {$b <= min($gr1, $rowe)} {incr b} {
          dict set crossed $name,$c,$b 1
        }
      }
    } else {
      for {set r [expr {max($gr0, $rows)}]} {$r <= min($gr1, $rowe)} {incr r} {
        for {set b [expr {max($gc0 + 1, $cols)}]} {$b <= min($gc1, $cole)} {incr b} {
          dict set crossed $name,$b,$r 1
        }
      }
    }
  }
  foreach key [dict keys $crossed] {
    dict incr edge_demand $key
  }
}
if {$guided == 0} {
  fail "the global route left no guides"
  stop_on_failures
}
if {![info exists edge_demand]} {
  set edge_demand {}
}
proc demand_of {key} {
  return [expr {[dict exists $::edge_demand $key] ? [dict get $::edge_demand $key] : 0}]
}

# CAPACITY
# A track is lost to an edge where a supply shape, a routing obstruction or a macro with shapes on the layer covers
# it at the edge's boundary.
foreach name $layers {
  dict set blockers $name {}
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
        dict lappend blockers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && $layer ne "" && [$layer getName] in $layers} {
    dict lappend blockers [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set shape_layers {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend shape_layers [[$box getTechLayer] getName]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape_layers [[$box getTechLayer] getName]
      }
    }
  }
  set box [$inst getBBox]
  foreach name [lsort -unique $shape_layers] {
    if {$name in $layers} {
      dict lappend blockers $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Tracks of a sorted list within [low, high].
proc tracks_within {tracks low high} {
  if {$high < $low} {
    return 0
  }
  set first [lsearch -integer -sorted -bisect $tracks [expr {$low - 1}]]
  set last [lsearch -integer -sorted -bisect $tracks $high]
  return [expr {$last - $first}]
}
# Free tracks of one layer across [low, high) along a cut at position "at": the blockers that cover the cut,
# merged, taken off the tracks.
proc cut_intervals {name at} {
  set intervals {}
  foreach blocker [dict get $::blockers $name] {
    lassign $blocker bx0 by0 bx1 by1
    if {[dict get $::layer_info $name direction] eq "VERTICAL"} {
      # Vertical tracks at x, cut along a horizontal boundary at y.
      if {$by0 <= $at && $at <= $by1} {
        lappend intervals [list $bx0 $bx1]
      }
    } elseif {$bx0 <= $at && $at <= $bx1} {
      lappend intervals [list $by0 $by1]
    }
  }
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}
proc free_tracks {name merged low high} {
  set tracks [dict get $::layer_info $name tracks]
  # Tracks on [low, high): the upper bound is taken one unit short.
  set free [tracks_within $tracks $low [expr {$high - 1}]]
  foreach interval $merged {
    lassign $interval blow bhigh
    set free [expr {$free - [tracks_within $tracks [expr {max($low, $blow)}] [expr {min($high - 1, $bhigh)}]]}]
  }
  return $free
}

# LANES
puts [format "lane usage of %s (LAYOUT_VARIANT=%s): place stage's global route, %d gcell edges over the adjusted capacity, %s" \
  $db_file $variant $over $route_note]
puts [format "%-30s %-34s %-5s %5s %7s %22s %30s" lane "gcells inside (um)" layer cuts mean "worst cut" "worst edge"]
set readings 0
foreach lane $lane_cells {
  lassign $lane lane_name c0 r0 c1 r1
  set box [format "(%.2f, %.2f) (%.2f, %.2f)" [um [lindex $grid_x $c0]] [um [lindex $grid_y $r0]] \
    [um [lindex $grid_x $c1+1]] [um [lindex $grid_y $r1+1]]]
  foreach layer_name $layers {
    set vertical [expr {[dict get $layer_info $layer_name direction] eq "VERTICAL"}]
    set ratios {}
    set worst_cut {-1 none}
    set worst_edge {-1 none 0 0}
    # Cuts at the boundaries inside the lane, each across the cells of the other axis.
    if {$vertical} {
      set boundaries [lrange $grid_y [expr {$r0 + 1}] $r1]
      set first_boundary [expr {$r0 + 1}]
    } else {
      set boundaries [lrange $grid_x [expr {$c0 + 1}] $c1]
      set first_boundary [expr {$c0 + 1}]
    }
    set b $first_boundary
    foreach at $boundaries {
      set merged [cut_intervals $layer_name $at]
      set cut_demand 0
      set cut_capacity 0.0
      set across [expr {$vertical ? [list $c0 $c1] : [list $r0 $r1]}]
      for {set cell [lindex $across 0]} {$cell <= [lindex $across 1]} {incr cell} {
        if {$vertical} {
          set low [lindex $grid_x $cell]
          set high [lindex $grid_x $cell+1]
          set key $layer_name,$cell,$b
          set corner [list $low $at]
        } else {
          set low [lindex $grid_y $cell]
          set high [lindex $grid_y $cell+1]
          set key $layer_name,$b,$cell
          set corner [list $at $low]
        }
        set capacity [expr {[free_tracks $layer_name $merged $low $high] * (1.0 - $place_adjustment)}]
        set demand [demand_of $key]
        incr cut_demand $demand
        set cut_capacity [expr {$cut_capacity + $capacity}]
        if {$capacity > 0 && $demand / $capacity > [lindex $worst_edge 0]} {
          set worst_edge [list [expr {$demand / $capacity}] $corner $demand $capacity]
        }
      }
      if {$cut_capacity > 0} {
        set ratio [expr {$cut_demand / $cut_capacity}]
        lappend ratios $ratio
        if {$ratio > [lindex $worst_cut 0]} {
          set worst_cut [list $ratio $at]
        }
      }
      incr b
    }
    if {[llength $ratios] == 0} {
      fail "lane $lane_name has no tracks of $layer_name free across it"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
    lassign $worst_cut cut_ratio cut_at
    lassign $worst_edge edge_ratio edge_corner edge_nets edge_capacity
    set axis [expr {$vertical ? "y" : "x"}]
    puts [format "%-30s %-34s %-5s %5d %6.1f%% %8.1f%% at %s %7.2f %6.1f%% (%d of %.1f) at (%.2f, %.2f)" \
      $lane_name $box $layer_name [llength $ratios] [expr {100 * $mean}] [expr {100 * $cut_ratio}] $axis [um $cut_at] \
      [expr {100 * $edge_ratio}] $edge_nets $edge_capacity [um [lindex $edge_corner 0]] [um [lindex $edge_corner 1]]]
    incr readings
  }
}
stop_on_failures
puts "LANE USAGE READ: [llength $lane_cells] lanes on [join $layers { and }], $readings readings"
