set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A span in a row is free when it overlaps no placed cell, macro halo, blockage or unit region.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set halo 0
    if {[[$inst getMaster] isBlock]} {
      set halo [expr {int($macro_halo * $dbu)}]
    }
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc span_is_free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# The nearest free span of the given width to a point, searched row by row outwards, or {} if none lies
# within half a pitch.
proc free_span {x y width reach_x reach_y} {
  set best {}
  set best_distance {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $reach_y} {
      continue
    }
    set step $::site_width
    set first [expr {max([$box xMin], $x - $reach_x)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $step - 1) / $step) * $step}]
    set last [expr {min([$box xMax] - $width, $x + $reach_x)}]
    for {set span_x $first} {$span_x <= $last} {incr span_x $step} {
      set distance [expr {abs($span_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best_distance ne "" && $distance >= $best_distance} {
        continue
      }
      if {[span_is_free $span_x $row_y [expr {$span_x + $width}] [$box yMax]]} {
        set best [list $span_x $row_y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

set masters {}
set group_width 0
foreach cell [concat {TIELOx1 TIEHIx1} $spare_mix] {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt_tag]
  if {$master eq "NULL"} {
    error "spare cell ${cell}_ASAP7_75t_$vt_tag not found"
  }
  lappend masters $master
  incr group_width [$master getWidth]
}

# GRID
# Groups on a regular grid over the level's row areas, for metal-only changes once the base layers are
# fixed.
set group 0
lassign $spare_pitch pitch_x pitch_y
foreach area $spare_areas {
  lassign $area area_x0 area_y0 area_x1 area_y1
  set columns [expr {max(1, int(round(($area_x1 - $area_x0) / $pitch_x)))}]
  set rows [expr {max(1, int(round(($area_y1 - $area_y0) / $pitch_y)))}]
  set step_x [expr {($area_x1 - $area_x0) / $columns}]
  set step_y [expr {($area_y1 - $area_y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {int(($area_x0 + ($column + 0.5) * $step_x) * $dbu)}]
      set y [expr {int(($area_y0 + ($row + 0.5) * $step_y) * $dbu)}]
      set span [free_span [expr {$x - $group_width / 2}] $y $group_width \
        [expr {int($step_x * $dbu / 2)}] [expr {int($step_y * $dbu / 2)}]]
      if {$span eq ""} {
        puts "spare grid point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has no free span"
        continue
      }
      lassign $span span_x span_y orient

      # CELLS AND TIES
      set prefix [format spare_%02d $group]
      set low [odb::dbNet_create $block ${prefix}_tie_low]
      set high [odb::dbNet_create $block ${prefix}_tie_high]
      set position $span_x
      set count [dict create]
      foreach master $masters {
        set kind [string tolower [regsub {x[0-9p]+_ASAP7.*$} [$master getName] {}]]
        dict incr count $kind
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $count $kind]]
        $inst setOrient $orient
        $inst setLocation $position $span_y
        $inst setPlacementStatus FIRM
        incr position [$master getWidth]
        # Every input is held by a tie and every output is left open. The flip-flops' clock and reset are
        # tied low, so they hold their reset state, add no load to the clock tree and are never unknown.
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] eq "SETN"} {
              $iterm connect $high
            } else {
              $iterm connect $low
            }
          }
        }
        if {$kind eq "tielo"} {
          [$inst findITerm L] connect $low
        } elseif {$kind eq "tiehi"} {
          [$inst findITerm H] connect $high
        }
        # Kept from repair and sizing.
        $inst setDoNotTouch 1
      }
      lappend taken [list $span_x $span_y $position [expr {$span_y + [[lindex $masters 0] getHeight]}]]
      $low setDoNotTouch 1
      $high setDoNotTouch 1
      puts [format "spare group %s at (%.3f, %.3f)" $prefix [expr {$span_x / double($dbu)}] [expr {$span_y / double($dbu)}]]
      incr group
    }
  }
}
puts "spares: $group groups of [llength $masters] cells, [expr {$group * [llength $masters]}] cells"
