# CLUSTERS
# The column tile's floorplan (flow/jinghu_dsp/col.tcl). Every spine edge faces the spine and every link
# corner meets at the spine centre, as in the row tile. The clusters are placed through the database, since
# the east ones reach past the core.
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
# Two columns of four upright banks, found by master and numbered from the north-west, with a passage at the
# channel's height between the second and third bank of each column. The west banks are mirrored so that
# every pin edge faces the station column between them. Each column leaves a gap to its clusters, where the
# top's wires drop to the cluster pins.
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
# Upright in the station column's north half, level with the north clusters, centred on the spine beside the
# decompressor that it feeds every cycle. Its pins face west, and its read data, at the south end of the pin
# edge, face the clock hub and the channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $imem_master} {
    set imem [$inst getName]
  }
}
set imem_width [expr {[[[$block findInst $imem] getMaster] getWidth] / 1000.0}]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set imem_x [expr {$centre_x - $imem_width / 2 + ($hold_room + 0.3) / 2}]
place_macro -macro_name $imem -location [list $imem_x [lindex $bank_rows 1]] -orientation R0 -exact

# PLAIN CHANNELS
# The channels between the north and south clusters carry wires only, so the rows are cut at their edges and
# the taps then end every cut row with an end cap.
set channel_bottom [expr {$south_row + $cluster_height}]
set plain_boxes [list \
  [list $west_column $channel_bottom $spine_west $north_row] \
  [list $spine_east $channel_bottom $east_strip $north_row]]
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

# ROOM FOR HOLD BUFFERS
# A low-density strip in front of each SRAM's pin edge, behind the end caps of the rows.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $macro_master && $master ne $imem_master} {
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

# WEST EDGE, SOUTH TO NORTH
# The SoC's clock spine runs down the west side of the column and delivers the core clock and reset at the
# south-west corner. Every west pin is on M4, whose 0.048 um pitch divides the tile's height, so that the
# pins stay on the SoC's tracks in every tile of the column.
place_pins_along west M4 2.0 0.3 {clk rst_n}
set scan_inputs [bits scan_in*]
place_pins_along west M4 $scan_south_start $scan_pin_pitch [lrange $scan_inputs 0 1]
place_pins_along west M4 $scan_channel_start $scan_pin_pitch [concat scan_en [lrange $scan_inputs 2 5] [bits scan_out*]]
place_pins_along west M4 $register_pins_start $pin_pitch [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr*] \
  [bits reg_wdata*] reg_ack [bits reg_rdata*]]
place_pins_along west M4 $scan_north_start $scan_pin_pitch [lrange $scan_inputs 6 7]

# NORTH AND SOUTH EDGES
# The sample input enters on the north edge beside the input FIFO, and the sample output leaves on the south
# edge at the same x and on the same layer, so that a tile's output meets its south neighbour's input pin for
# pin.
place_pins_along north $stream_layer $stream_pins_start $pin_pitch [concat s_in_valid s_in_ready [bits s_in_data*]]
place_pins_along south $stream_layer $stream_pins_start $pin_pitch [concat s_out_valid s_out_ready [bits s_out_data*]]
