# CLUSTERS
# Every spine edge faces the spine and every link corner meets at the spine centre. The clusters reach
# past the core to the die edge, which place_macro refuses, so they are placed through the database.
set block [ord::get_db_block]
set clusters [dict create \
  u_cluster1 [list $west_column $north_row R0] \
  u_cluster0 [list $west_column $south_row MX] \
  u_cluster2 [list $spine_east $north_row MY] \
  u_cluster3 [list $spine_east $south_row R180]]
dict for {name place} $clusters {
  lassign $place x y orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

# SHARED BANKS
# Two columns of four upright banks at the settings' bank_rows, found by master and numbered from the
# north-west. The west banks are mirrored so that every pin edge faces the central station column. Each column
# leaves a gap to its clusters, where the top's wires drop to the cluster pins.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected eight $macro_master banks, found [llength $banks]: $banks"
}
set bank_width [expr {[[[$block findInst [lindex $banks 0]] getMaster] getWidth] / 1000.0}]
foreach name $banks row [concat $bank_rows $bank_rows] column {west west west west east east east east} {
  if {$column eq "west"} {
    place_macro -macro_name $name -location [list [expr {$spine_west + $cluster_gap}] $row] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$spine_east - $cluster_gap - $bank_width}] $row] -orientation R0 -exact
  }
}

# INSTRUCTION MEMORY
# Upright in the station column's north half, centred on the spine, beside the decompressor that it feeds
# every cycle. Its pins face west, and its read data, at the south end of the pin edge, face the channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $imem_master} {
    set imem [$inst getName]
  }
}
# The hold strip in front of the pins counts, so that the lanes on either side are equal.
set imem_width [expr {[[[$block findInst $imem] getMaster] getWidth] / 1000.0}]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set imem_x [expr {$centre_x - $imem_width / 2 + ($hold_room + 0.3) / 2}]
place_macro -macro_name $imem -location [list $imem_x [lindex $bank_rows 1]] -orientation R0 -exact

# STATION MACROS
# Each further macro of the station column stands upright at its settings' place, pins facing west like the
# instruction memory's.
dict for {station_master station_place} $station_macros {
  set station_instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $station_master} {
      lappend station_instances [$inst getName]
    }
  }
  if {[llength $station_instances] != 1} {
    error "expected one $station_master macro, found [llength $station_instances]: $station_instances"
  }
  lassign $station_place station_x station_y station_orientation
  place_macro -macro_name [lindex $station_instances 0] -location [list $station_x $station_y] \
    -orientation $station_orientation -exact
}

# PLAIN CHANNELS AND THE CORRIDOR
# The channels between the north and south clusters carry wires only, so the rows are cut at their edges
# and the taps then end every cut row with an end cap. A soft blockage was not enough: repair and the
# legalizer still filled the channel with buffers. Where the tile has a corridor (the row tile, in its
# south-east corner), it is cut the same way, and its layers are closed to the tile's own wires and straps.
set channel_bottom [expr {$south_row + $cluster_height}]
set plain_boxes [list \
  [list $west_column $channel_bottom $spine_west $north_row] \
  [list $spine_east $channel_bottom $east_strip $north_row]]
if {[info exists corridor_width]} {
  set corridor_west [expr {$die_width - $corridor_width}]
  lappend plain_boxes [list $corridor_west 0 $die_width $corridor_height]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  set cuts {}
  foreach plain $plain_boxes {
    lassign $plain x0 y0 x1 y1
    if {[$box yMax] <= round($y0 * 1000) || [$box yMin] >= round($y1 * 1000)} {
      continue
    }
    lappend cuts [list [expr {round($x0 * 1000)}] [expr {round($x1 * 1000)}]]
  }
  if {[llength $cuts] == 0} {
    continue
  }
  set pieces {}
  set start $row_x
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut west east
    set end [expr {$row_x + (($west - $row_x) / $site_width) * $site_width}]
    if {$end > $start} {
      lappend pieces $start [expr {min($end, $row_end)}]
    }
    set start [expr {$row_x + (($east - $row_x + $site_width - 1) / $site_width) * $site_width}]
  }
  if {$start < $row_end} {
    lappend pieces $start $row_end
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set piece 0
  foreach {x0 x1} $pieces {
    if {$x1 - $x0 < $site_width} {
      continue
    }
    odb::dbRow_create $block ${name}_$piece $site $x0 $row_y $orient $direction \
      [expr {($x1 - $x0) / $site_width}] $site_width
    incr piece
  }
}

if {[info exists corridor_width]} {
  foreach layer $corridor_layers {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
      [expr {round($corridor_west * 1000)}] 0 [expr {round($die_width * 1000)}] [expr {round($corridor_height * 1000)}]
  }
}

# ROOM FOR HOLD BUFFERS
# A low-density strip in front of each SRAM's pin edge, behind the end caps of the rows.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $macro_master $imem_master {*}[dict keys $station_macros]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + int(($macro_halo + 0.3) * 1000)}]
    set x1 [expr {$x0 + int($hold_room * 1000)}]
  } else {
    set x1 [expr {[$box xMin] - int(($macro_halo + 0.3) * 1000)}]
    set x0 [expr {$x1 - int($hold_room * 1000)}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 40
}

# PINS
# Each tile's pin plan is a script of its own (flow/jinghu_dsp/pins.tcl, or its variant's).
source [level_script pins.tcl]
