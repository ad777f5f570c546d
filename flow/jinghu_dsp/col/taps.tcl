# TAPS BETWEEN HOLD STRIPS
# In the station column's north half the hold strip of the west banks and that of the instruction memory face
# each other 6.9 um apart. Neither strip is filled, so the piece of row between them holds an n-well that
# reaches neither end cap, and tapcell's 25 um pattern puts no tap into so short a piece (149 such wells in
# the first routed tile, run col-signoff-1). Every piece of a row that no macro, halo or placement blockage
# covers gets a tap at its west end unless it already holds one.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$vt_tag]
set halo [expr {round($macro_halo * 1000)}]
set covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend covers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$tap_master getName]} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  # Pieces of the row between the covers that reach into it.
  set cuts {}
  foreach cover $covers {
    lassign $cover cx0 cy0 cx1 cy1
    if {$cy1 <= $y0 || $cy0 >= $y1 || $cx1 <= [$box xMin] || $cx0 >= [$box xMax]} {
      continue
    }
    lappend cuts [list $cx0 $cx1]
  }
  set pieces {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $start} {
      lappend pieces [list $start $cx0]
    }
    set start [expr {max($start, $cx1)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  set row_taps [expr {[dict exists $taps_by_row $row_y] ? [dict get $taps_by_row $row_y] : {}}]
  foreach piece $pieces {
    lassign $piece px0 px1
    set first [expr {$row_x + (($px0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    if {$first + [$tap_master getWidth] > $px1} {
      continue
    }
    set tapped 0
    foreach tap_x $row_taps {
      if {$tap_x >= $px0 - [$tap_master getWidth] && $tap_x < $px1} {
        set tapped 1
        break
      }
    }
    if {$tapped} {
      continue
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_PIECE_[$row getName]_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $first $row_y
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "taps between hold strips: $added"
