set platform $::env(PLATFORM_DIR)
set def $::env(SEAM_DEF)
source [file join [file dirname [info script]] layout_common.tcl]
source [file join [file dirname [info script]] .. flow jinghu_dsp settings.tcl]
proc give_up {message} {
  puts "SEAM FAIL: $message"
  exit 1
}

# DESIGN
foreach file [concat [list $def $platform/lef/asap7_tech_1x_201209.lef] $::env(SEAM_MACRO_LEF)] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
if {[catch {read_layout $platform $::env(SEAM_MACRO_LEF) $def} message]} {
  give_up "the layout cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$def holds no design"
}
set die [$block getDieArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  give_up "$def has no die area"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}
set west [$die xMin]
set east [$die xMax]
set report_band [expr {round(0.1 * $micron)}]

# LAYERS
# A shape may come to half the layer's spacing from an edge, so that it keeps the full spacing from the
# mirrored shape of the neighbour.
set tech [$block getTech]
set routing_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getSpacing] <= 0} {
    give_up "the technology has no spacing for $name"
  }
  lappend routing_layers $name
  dict set spacing $name [$layer getSpacing]
  foreach side {west east} {
    set closest($name,$side) {}
    set near_count($name,$side) 0
    set edge_count($name,$side) 0
  }
}

# PINS ON THE EDGES
set edge_pins {}
set pin_of_net {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach side {west east} edge_touch [list [expr {[$box xMin] <= $west}] [expr {[$box xMax] >= $east}]] {
        if {$edge_touch} {
          lappend edge_pins [list [$bterm getName] $side $layer $rect]
          if {$net ne "NULL"} {
            dict lappend pin_of_net "[$net getName] $layer" [list [$bterm getName] $rect]
          }
        }
      }
    }
  }
}

# SHAPES
# Every shape on M1 to M9 is measured from both edges. Those nearer than a full spacing are kept for the
# seam below, since a shape that may touch the edge leaves its neighbour's shape a full spacing to keep.
set corridor_x [expr {round(($die_width - $corridor_width) * $micron)}]
set corridor_y [expr {round($corridor_height * $micron)}]
set in_corridor {}
array set shape_count {pin 0 strap 0 {supply via} 0 {special wire} 0 wire 0 via 0 instance 0}
set seam_shapes {}
set straps {}
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc add_shape {layer x0 y0 x1 y1 kind net} {
  if {$layer ni $::routing_layers} {
    return
  }
  incr ::shape_count($kind)
  if {$x1 > $::corridor_x && $x0 < $::east && $y1 > 0 && $y0 < $::corridor_y} {
    dict incr ::in_corridor $layer
  }
  set limit [dict get $::spacing $layer]
  foreach side {west east} distance [list [expr {$x0 - $::west}] [expr {$::east - $x1}]] {
    if {$distance >= $limit && $distance >= $::report_band} {
      set best $::closest($layer,$side)
      if {$best eq "" || $distance < [lindex $best 0]} {
        set ::closest($layer,$side) [list $distance $kind $net]
      }
      continue
    }
    set rect [list $x0 $y0 $x1 $y1]
    set role other
    set port ""
    if {$kind eq "pin"} {
      if {$distance <= 0} {
        set role pin
        set port $net
      }
    } elseif {$kind in {wire via} && [dict exists $::pin_of_net "$net $layer"]} {
      foreach pin [dict get $::pin_of_net "$net $layer"] {
        lassign $pin name pin_rect
        if {[touches $rect $pin_rect]} {
          set role pin
          set port $name
        }
      }
    } elseif {$kind eq "strap" && $distance <= 0} {
      set role strap
      set port $net
      lappend ::straps [list $side $net $layer $y0 $y1]
    }
    if {$distance < $::report_band} {
      incr ::near_count($layer,$side)
      if {$role ne "other"} {
        incr ::edge_count($layer,$side)
      }
    }
    if {$role eq "other"} {
      set best $::closest($layer,$side)
      if {$best eq "" || $distance < [lindex $best 0]} {
        set ::closest($layer,$side) [list $distance $kind $net]
      }
      if {2 * $distance < $limit} {
        fail "a $kind of $net on $layer lies [um $distance] um from the $side edge, within half the spacing"
      }
    }
    if {$distance < $limit} {
      lappend ::seam_shapes [list $side $layer $distance $y0 $y1 $role $port $kind $net]
    }
  }
}
proc add_via {via x y kind net} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      add_shape [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $kind $net
    }
  }
}

# Pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin [$bterm getName]
    }
  }
}

# Special wires
# A supply shape that runs to an edge is a strap, to be met by the same net in the neighbour.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        add_via [special_wire_via $box] $x $y "supply via" [$net getName]
      } else {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {$supply ? "strap" : "special wire"}] [$net getName]
      }
    }
  }
}

# Signal wires
# Each segment is widened by the layer's width, or its rule's, and extended at each end by half that width
# unless the point gives its own extension.
set decoder [odb::dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set rule [$decoder getRule]
      if {$rule ne "NULL"} {
        set half [expr {[$rule getWidth] / 2}]
      }
      set layer [$layer getName]
      set last {}
    } elseif {$op in $point_ops} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension $half
      }
      if {[llength $last] > 0} {
        lassign $last x0 y0 extension0
        if {$x0 == $x && $y0 == $y} {
          add_shape $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] wire $name
        } elseif {$y0 == $y} {
          set left [expr {$x0 < $x ? $x0 - $extension0 : $x - $extension}]
          set right [expr {$x0 < $x ? $x + $extension : $x0 + $extension0}]
          add_shape $layer $left [expr {$y - $half}] $right [expr {$y + $half}] wire $name
        } else {
          set bottom [expr {$y0 < $y ? $y0 - $extension0 : $y - $extension}]
          set top [expr {$y0 < $y ? $y + $extension : $y0 + $extension0}]
          add_shape $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top wire $name
        }
      }
      set last [list $x $y $extension]
    } elseif {$op in $via_ops} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[llength $last] > 0} {
        add_via $via [lindex $last 0] [lindex $last 1] via $name
      }
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set layer [$layer getName]
      if {[llength $last] > 0} {
        set last [list [lindex $last 0] [lindex $last 1] $half]
      }
    } elseif {$op == $odb::dbWireDecoder_RECT && [llength $last] > 0} {
      lassign [$decoder getRect] dx0 dy0 dx1 dy1
      lassign $last x y
      add_shape $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] wire $name
    }
  }
}

# Instances, on each layer that their master draws on
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $master_layers $master_name]} {
    set layers {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    dict set master_layers $master_name [lsort -unique $layers]
  }
  set box [$inst getBBox]
  foreach layer [dict get $master_layers $master_name] {
    add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] instance [$inst getName]
  }
}

# EDGES BY LAYER
set measured 0
foreach {kind count} [array get shape_count] {
  incr measured $count
}
puts [format "shapes measured: %d pin, %d strap, %d supply via, %d special wire, %d wire, %d via, %d instance" \
  $shape_count(pin) $shape_count(strap) $shape_count(supply\ via) $shape_count(special\ wire) $shape_count(wire) \
  $shape_count(via) $shape_count(instance)]
if {$measured == 0} {
  give_up "$def holds no shape on M1 to M9"
}
foreach layer $routing_layers {
  set line [format "%-3s half spacing %s um" $layer [um [expr {[dict get $spacing $layer] / 2.0}]]]
  foreach side {west east} {
    set best $closest($layer,$side)
    set nearest [expr {$best eq "" ? "none" : "[um [lindex $best 0]] um ([lindex $best 1] of [lindex $best 2])"}]
    append line [format ", %s %d within 0.1 um of which %d excepted, closest other %s" $side \
      $near_count($layer,$side) $edge_count($layer,$side) $nearest]
  }
  puts $line
}

# STRAPS
# Each strap on one edge needs a strap of the same net, layer and height on the other.
foreach strap $straps {
  lassign $strap side net layer y0 y1
  set other [expr {$side eq "west" ? "east" : "west"}]
  if {[lsearch -exact $straps [list $other $net $layer $y0 $y1]] < 0} {
    fail "the $net strap on $layer at [um $y0] to [um $y1] um on the $side edge has no partner on the $other edge"
  }
}
puts "straps at the edges: [llength $straps]"

# PINS ACROSS THE SEAM
# A west pin meets the east pin of the complementary stream port, or stands in the corridor's height where
# the neighbour has no shape on its layer. Every east pin meets a west pin.
proc complement {port} {
  if {[regsub {^s_in_} $port s_out_ other]} {
    return $other
  }
  if {[regsub {^s_out_} $port s_in_ other]} {
    return $other
  }
  return ""
}
set facing 0
set corridor_pins 0
set corridor_layers_used {}
foreach pin $edge_pins {
  lassign $pin port side layer rect
  lassign $rect x0 y0 x1 y1
  set other [expr {$side eq "west" ? "east" : "west"}]
  set partner [complement $port]
  set faced 0
  foreach candidate $edge_pins {
    lassign $candidate other_port other_side other_layer other_rect
    if {$other_port eq $partner && $other_side eq $other && $other_layer eq $layer
        && [lindex $other_rect 1] == $y0 && [lindex $other_rect 3] == $y1} {
      set faced 1
    }
  }
  if {$faced} {
    incr facing
  } elseif {$side eq "west" && $y0 >= 0 && $y1 <= $corridor_y} {
    if {[dict exists $in_corridor $layer]} {
      fail "$port on $layer faces the corridor, where the tile has [dict get $in_corridor $layer] shapes on $layer"
    } else {
      incr corridor_pins
      dict set corridor_layers_used $layer 1
    }
  } elseif {$partner eq ""} {
    fail "$port on $layer at [um $y0] um on the $side edge faces neither a stream pin nor the corridor"
  } else {
    fail "$port on $layer at [um $y0] um on the $side edge meets no pin of $partner"
  }
}
puts "pins at the edges: [llength $edge_pins], $facing facing their complement, $corridor_pins facing the corridor"
foreach layer [dict keys $corridor_layers_used] {
  puts "corridor: no shape of the tile on $layer"
}

# SPACING ACROSS THE SEAM
# The east shapes of the west tile against the west shapes of the east tile, on one layer. A pair nearer
# than the spacing must be one connection: a stream port and its complement, or one supply net.
set pairs 0
foreach east_shape $seam_shapes {
  lassign $east_shape side layer east_distance ey0 ey1 east_role east_port east_kind east_net
  if {$side ne "east"} {
    continue
  }
  foreach west_shape $seam_shapes {
    lassign $west_shape side west_layer west_distance wy0 wy1 west_role west_port west_kind west_net
    if {$side ne "west" || $west_layer ne $layer || ($east_role eq "other" && $west_role eq "other")} {
      continue
    }
    set gap [expr {$east_distance + $west_distance}]
    set rise [expr {max(0, $wy0 - $ey1, $ey0 - $wy1)}]
    set limit [dict get $spacing $layer]
    if {$gap * $gap + $rise * $rise >= $limit * $limit} {
      continue
    }
    incr pairs
    set joined [expr {($east_role eq "strap" && $west_role eq "strap" && $east_port eq $west_port)
                      || ($east_role eq "pin" && $west_role eq "pin" && [complement $east_port] eq $west_port
                          && [string match s_out_* $east_port])}]
    if {!$joined} {
      fail "the $east_kind of $east_net on the east edge meets the $west_kind of $west_net on the west edge on $layer\
        at [um [expr {max($ey0, $wy0)}]] um"
    }
  }
}
puts "shapes that meet across the seam: $pairs"

# VERDICT
if {$failures > 0} {
  puts "SEAM FAIL $failures findings"
  exit 1
}
puts "SEAM PASS"
exit 0
