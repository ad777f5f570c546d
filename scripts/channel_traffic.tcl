# CHANNEL TRAFFIC
# Nets across the channels between the cluster rows and the worst gcell edge at each channel's mouths, from a
# routed top's global-route guides (doc/floorplan.rst, "Channel traffic"). The channels' places come from the
# top's settings and its variant's, which flow/setup.tcl reads by LAYOUT_VARIANT: the row product's, or the column
# derivative's (flow/jinghu_dsp/col.tcl), whose west channel opens on the west column and the register port.
# Run in the top's layout environment with TRAFFIC_DB naming the routed database.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(TRAFFIC_DB)
if {[info exists ::env(TRAFFIC_SETTINGS)]} {
  source $::env(TRAFFIC_SETTINGS)
}
set block [ord::get_db_block]
set tech [$block getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

# The database must be the settings' tile, so that a layout of one variant is not measured at another's channels.
set die [$block getDieArea]
if {[$die dx] != [dbu $die_width] || [$die dy] != [dbu $die_height]} {
  error [format "the database's die is %.3f x %.3f um, the settings' (LAYOUT_VARIANT=%s) %.3f x %.3f um" \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $variant $die_width $die_height]
}

# LAYER ADJUSTMENTS
# As the route stage sets them, so that the capacity counted here is what the router had.
set adjustment [dict create]
foreach layer {M2 M3 M4 M5 M6 M7} {
  dict set adjustment $layer 0.25
}
proc set_global_routing_layer_adjustment {layers value} {
  lassign [split $layers -] first last
  set inside 0
  foreach layer {M2 M3 M4 M5 M6 M7} {
    if {$layer eq $first} {
      set inside 1
    }
    if {$inside} {
      dict set ::adjustment $layer $value
    }
    if {$layer eq $last} {
      set inside 0
    }
  }
}
source [level_script route.tcl]
set horizontal {M2 M4 M6}

# GUIDES OF THE LAST GLOBAL ROUTE
set guides {}
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer in $horizontal} {
      set box [$guide getBox]
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
  if {[llength $boxes] > 0} {
    lappend guides [list [$net getName] $boxes]
  }
}
if {$guided == 0} {
  error "the database holds no global route guides"
}

# BLOCKED TRACKS
# A track is lost to an edge where a supply shape, a routing obstruction or a macro's blocked layers
# cover it at the edge. The clusters block M1 to M6 and the SRAMs M1 to M4.
set blocked_layers [dict create dsp_cluster {M1 M2 M3 M4 M5 M6} fakeram7_256x32 {M1 M2 M3 M4} fakeram_256x128 {M1 M2 M3 M4}]
set blockers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $horizontal} {
        lappend blockers [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend blockers [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $blocked_layers $master]} {
    set box [$inst getBBox]
    foreach layer [dict get $blocked_layers $master] {
      lappend blockers [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc edge_capacity {x y0 y1} {
  set total 0
  foreach layer $::horizontal {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set free 0
    foreach track [$grid getGridY] {
      if {$track < $y0 || $track >= $y1} {
        continue
      }
      set open 1
      foreach blocker $::blockers {
        lassign $blocker blocker_layer bx0 by0 bx1 by1
        if {$blocker_layer eq $layer && $x >= $bx0 && $x <= $bx1 && $track >= $by0 && $track <= $by1} {
          set open 0
          break
        }
      }
      incr free $open
    }
    incr total [expr {int(floor($free * (1.0 - [dict get $::adjustment $layer])))}]
  }
  return $total
}

proc edge_usage {x y0 y1} {
  set usage 0
  foreach entry $::guides {
    lassign $entry name boxes
    foreach box $boxes {
      lassign $box layer gx0 gy0 gx1 gy1
      if {$gx0 < $x && $gx1 > $x && $gy0 < $y1 && $gy1 > $y0} {
        incr usage
      }
    }
  }
  return $usage
}

# CHANNELS
set channel_bottom [expr {$south_row + $cluster_height}]
set east_end [expr {$spine_east + $cluster_width}]
set channels [list west [list $west_column $spine_west] east [list $spine_east $east_end]]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
proc nearest_boundary {x} {
  set best [lindex $::grid_x 0]
  foreach boundary $::grid_x {
    if {abs($boundary - $x) < abs($best - $x)} {
      set best $boundary
    }
  }
  return $best
}

# Each mouth is judged on the gcell boundaries from 6 um outside the channel to 12 um past its end, on every
# gcell row from 6 um below the channel to 6 um above it.
puts [format "%-6s %-6s %12s %10s %10s %8s %s" channel mouth crossing_nets usage capacity percent worst_edge]
dict for {name span} $channels {
  lassign $span west east
  set middle [dbu [expr {($west + $east) / 2}]]
  set crossing {}
  foreach entry $guides {
    lassign $entry net boxes
    foreach box $boxes {
      lassign $box layer gx0 gy0 gx1 gy1
      if {$gx0 < $middle && $gx1 > $middle && $gy1 > [dbu $channel_bottom] && $gy0 < [dbu $north_row]} {
        dict set crossing $net 1
      }
    }
  }
  foreach mouth {west east} {
    set edge_x [expr {$mouth eq "west" ? $west : $east}]
    set outward [expr {$mouth eq "west" ? -1 : 1}]
    set lower [dbu [expr {min($edge_x + 6 * $outward, $edge_x - 12 * $outward)}]]
    set upper [dbu [expr {max($edge_x + 6 * $outward, $edge_x - 12 * $outward)}]]
    set worst {0 0 1.0 none}
    foreach boundary $grid_x {
      if {$boundary < $lower || $boundary > $upper} {
        continue
      }
      foreach row_bottom [lrange $grid_y 0 end-1] row_top [lrange $grid_y 1 end] {
        if {$row_top < [dbu [expr {$channel_bottom - 6}]] || $row_bottom > [dbu [expr {$north_row + 6}]]} {
          continue
        }
        set capacity [edge_capacity $boundary $row_bottom $row_top]
        if {$capacity == 0} {
          continue
        }
        set usage [edge_usage $boundary $row_bottom $row_top]
        set ratio [expr {double($usage) / $capacity}]
        if {$ratio > [lindex $worst 2]} {
          set worst [list $usage $capacity $ratio [format "(%.2f, %.2f)" [expr {$boundary / $micron}] [expr {$row_bottom / $micron}]]]
        } elseif {[lindex $worst 3] eq "none"} {
          set worst [list $usage $capacity $ratio [format "(%.2f, %.2f)" [expr {$boundary / $micron}] [expr {$row_bottom / $micron}]]]
        }
      }
    }
    lassign $worst usage capacity ratio where
    puts [format "%-6s %-6s %12d %10d %10d %7.1f%% %s" $name $mouth [dict size $crossing] $usage $capacity \
      [expr {100.0 * $ratio}] $where]
  }
}
