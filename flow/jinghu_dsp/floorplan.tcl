# CLUSTERS
# Every spine edge faces the spine and every link corner meets at the die centre. The clusters reach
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
# Two columns of four upright banks, found by master and numbered from the north-west. The west banks are
# mirrored so that every pin edge faces the central station column. Each column leaves a gap to its
# clusters, where the top's wires drop to the cluster pins.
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
set bank_rows {149.136 103.104 47.136 1.104}
foreach name $banks row [concat $bank_rows $bank_rows] column {west west west west east east east east} {
  if {$column eq "west"} {
    place_macro -macro_name $name -location [list [expr {$spine_west + $cluster_gap}] $row] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$spine_east - $cluster_gap - $bank_width}] $row] -orientation R0 -exact
  }
}

# INSTRUCTION MEMORY
# Upright in the west column, centred on the channel that carries its word to the decompressor, with its
# pins facing east.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set imem [$inst getName]
  }
}
place_macro -macro_name $imem -location [list $core_margin 53.904] -orientation MY -exact

# PLAIN CHANNELS
# The channels between the north and south clusters carry wires only, so the rows are cut at their edges
# and the taps then end every cut row with an end cap. A soft blockage was not enough: repair and the
# legalizer still filled the channel with buffers.
set channel_bottom [expr {round(($south_row + $cluster_height) * 1000)}]
set channel_top [expr {round($north_row * 1000)}]
set channels [list [list $west_column $spine_west] [list $spine_east [expr {$spine_east + $cluster_width}]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $channel_bottom || [$box yMin] >= $channel_top} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  set pieces {}
  set start $row_x
  foreach channel $channels {
    lassign $channel west east
    set west [expr {round($west * 1000)}]
    set east [expr {round($east * 1000)}]
    set end [expr {$row_x + (($west - $row_x) / $site_width) * $site_width}]
    if {$end > $start} {
      lappend pieces $start $end
    }
    set start [expr {$row_x + (($east - $row_x + $site_width - 1) / $site_width) * $site_width}]
  }
  lappend pieces $start $row_end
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
  if {$master ne $macro_master && $master ne "fakeram_256x128"} {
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
# The core clock enters at the south-west corner, the register port sits below the channel and the
# sample input at the channel, beside the input FIFO.
place_pins_along west M4 1.2 0.3 {clk rst_n}
place_pins_along west M4 20.0 0.144 [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr*] \
  [bits reg_wdata*] reg_ack [bits reg_rdata*]]
place_pins_along west M4 93.6 0.144 [concat s_in_valid s_in_ready [bits s_in_data*]]

# EAST EDGE
place_pins_along east M4 93.6 0.144 [concat s_out_valid s_out_ready [bits s_out_data*]]

# SOUTH EDGE
# The chains take the flops in bands from the west, so the first two start in the west column, and their
# scan inputs stand at its south edge. From the middle of the die they would have to go round the
# south-west cluster through the channel.
set scan_inputs [bits scan_in*]
place_pins_along south M5 [expr {$west_column / 2}] 0.240 [lrange $scan_inputs 0 1]
place_pins_along south M5 [expr {$die_width / 2 - 2.0}] 0.240 [concat scan_en [lrange $scan_inputs 2 end] [bits scan_out*]]
