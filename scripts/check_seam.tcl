set platform $::env(PLATFORM_DIR)
set def $::env(SEAM_DEF)
set script [file normalize [info script]]
source [file join [file dirname [info script]] layout_common.tcl]
source_level_settings jinghu_dsp

# EDGES OF THE SEAM
# The row product's tiles abut west to east, and the column derivative's north to south (tile_stacking in
# scripts/layout_common.tcl, from LAYOUT_VARIANT). The first edge of a pair is where a tile's s_in pins meet
# the neighbour's s_out pins, which stand on the second. A corridor is judged where the settings keep one.
set seam_sides [dict get {row {west east} column {north south}} $tile_stacking]
lassign $seam_sides in_side out_side
set has_corridor [info exists corridor_width]
proc give_up {message} {
  puts "SEAM FAIL: $message"
  if {[info exists ::second_session]} {
    catch {exec kill {*}[pid $::second_session]}
  }
  exit 1
}

# TWO TILES
# SEAM_DEF and SEAM_MACRO_LEF give the first tile's routed layout (the west tile of a row, the north tile of a
# column), and the second tile's too unless SEAM_SECOND_DEF, with SEAM_SECOND_MACRO_LEF, names another layout.
# One tile is judged against a copy of itself on both edges. Two different tiles are judged at the one seam
# between them: the first tile's out edge (east, or south) against the second tile's in edge (west, or north).
# Their other edges meet copies of themselves, or the tiles in the other order. The settings, and with them
# the corridor in the first tile's corner at the seam, are the first tile's (LAYOUT_VARIANT).
# The second layout is measured in a session of its own, since its macros may share names with the first
# tile's: this script again, with SEAM_MEASURE naming the file into which it writes what it measured on
# SEAM_MEASURE_SIDES, both in the folder SEAM_WORK beside its log.
set macro_lefs $::env(SEAM_MACRO_LEF)
set second_def [expr {[info exists ::env(SEAM_SECOND_DEF)] ? $::env(SEAM_SECOND_DEF) : ""}]
set second_lefs [expr {[info exists ::env(SEAM_SECOND_MACRO_LEF)] ? $::env(SEAM_SECOND_MACRO_LEF) : ""}]
set measuring [expr {[info exists ::env(SEAM_MEASURE)] && $::env(SEAM_MEASURE) ne ""}]
set two_tiles [expr {!$measuring && $second_def ne "" && ($second_def ne $def || $second_lefs ne $macro_lefs)}]
if {$measuring} {
  set measure_sides $::env(SEAM_MEASURE_SIDES)
  set findings {}
  proc fail {message} {
    puts "FAIL $message"
    lappend ::findings $message
    incr ::failures
  }
} elseif {$two_tiles} {
  set measure_sides [list $out_side]
} else {
  set measure_sides $seam_sides
}
set corridor_tile [expr {$two_tiles ? "the $in_side tile" : "the tile"}]
if {$two_tiles} {
  if {![info exists ::env(SEAM_WORK)] || $::env(SEAM_WORK) eq ""} {
    give_up "SEAM_WORK names no folder for the second tile's session"
  }
  foreach file [concat [list $second_def] $second_lefs] {
    if {![file readable $file]} {
      give_up "$file is missing"
    }
  }
  set work $::env(SEAM_WORK)
  file delete -force $work
  file mkdir $work
  set second_data [file join $work second_tile.tcl]
  set second_log [file join $work second_tile.log]
  set ::env(SEAM_DEF) $second_def
  set ::env(SEAM_MACRO_LEF) $second_lefs
  set ::env(SEAM_MEASURE) $second_data
  set ::env(SEAM_MEASURE_SIDES) [list $in_side]
  # The pipe is the session's input, which it does not read: its output goes to its log.
  set second_session [open |[list [info nameofexecutable] -exit $script >& $second_log] w]
  foreach name {SEAM_DEF SEAM_MACRO_LEF SEAM_MEASURE SEAM_MEASURE_SIDES} {
    unset ::env($name)
  }
  puts "tiles: the $in_side tile from $def, the $out_side tile from $second_def, measured in a session of its own\
    ($second_log)"
}

# DESIGN
foreach file [concat [list $def $platform/lef/asap7_tech_1x_201209.lef] $macro_lefs] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
if {[catch {read_layout $platform $macro_lefs $def} message]} {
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
set south [$die yMin]
set north [$die yMax]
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
  foreach side $seam_sides {
    set closest($name,$side) {}
    set near_count($name,$side) 0
    set edge_count($name,$side) 0
  }
}

# A shape's distance from an edge, and its extent along that edge.
proc edge_distance {side x0 y0 x1 y1} {
  switch $side {
    west { return [expr {$x0 - $::west}] }
    east { return [expr {$::east - $x1}] }
    south { return [expr {$y0 - $::south}] }
    north { return [expr {$::north - $y1}] }
  }
}
proc along {side x0 y0 x1 y1} {
  return [expr {$side in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
}
proc opposite {side} {
  return [dict get {west east east west north south south north} $side]
}

# PINS ON THE EDGES
# Supply pins are the M9 straps, met by the neighbour's straps as the straps themselves are.
set edge_pins {}
set supply_ports {}
set pin_of_net {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_ports [$bterm getName] 1
    continue
  }
  set net [$bterm getNet]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach side $measure_sides {
        if {[edge_distance $side {*}$rect] <= 0} {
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
if {$has_corridor} {
  set corridor_x [expr {round(($die_width - $corridor_width) * $micron)}]
  set corridor_y [expr {round($corridor_height * $micron)}]
}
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
  if {$::has_corridor && $x1 > $::corridor_x && $x0 < $::east && $y1 > 0 && $y0 < $::corridor_y} {
    dict incr ::in_corridor $layer
  }
  set limit [dict get $::spacing $layer]
  foreach side $::measure_sides {
    set distance [edge_distance $side $x0 $y0 $x1 $y1]
    lassign [along $side $x0 $y0 $x1 $y1] a0 a1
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
      if {$distance <= 0 && [dict exists $::supply_ports $net]} {
        set role strap
        set port $net
        lappend ::straps [list $side $net $layer $a0 $a1 "supply pin"]
      } elseif {$distance <= 0} {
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
      lappend ::straps [list $side $net $layer $a0 $a1 strap]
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
      lappend ::seam_shapes [list $side $layer $distance $a0 $a1 $role $port $kind $net]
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
# Each segment is widened by the layer's width, or by the width of its net's non-default rule on that layer,
# and extended at each end by half that width unless the point gives its own extension. The rule is the net's:
# the decoder's own does not name the rule of the current path.
# The decoder gives a patch's offsets only through arguments that Tcl cannot pass, so they are read from the
# wire's own codes, where each patch is a code 14 and three operand codes 11, met in the decoder's order.
proc wire_rects {wire net} {
  set rects {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    set offsets [list [$wire getData $index]]
    for {set operand 1} {$operand < 4} {incr operand} {
      if {$index + $operand >= $count || ([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
        give_up "a patch of $net cannot be read from its wire"
      }
      lappend offsets [$wire getData [expr {$index + $operand}]]
    }
    lappend rects $offsets
  }
  return $rects
}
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
  set net_rule [$net getNonDefaultRule]
  set rects ""
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set rule [expr {$net_rule ne "NULL" ? [$net_rule getLayerRule $layer] : "NULL"}]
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
      if {$rects eq ""} {
        set rects [wire_rects $wire $name]
      }
      if {[llength $rects] == 0} {
        give_up "the wire of $name has more patches than codes for them"
      }
      set rects [lassign $rects offsets]
      lassign $offsets dx0 dy0 dx1 dy1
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
proc shape_words {counts} {
  array set count $counts
  return [format "%d pin, %d strap, %d supply via, %d special wire, %d wire, %d via, %d instance" $count(pin) \
    $count(strap) $count(supply\ via) $count(special\ wire) $count(wire) $count(via) $count(instance)]
}
set measured 0
foreach {kind count} [array get shape_count] {
  incr measured $count
}
if {$two_tiles} {
  puts "shapes measured in the $in_side tile: [shape_words [array get shape_count]]"
} elseif {!$measuring} {
  puts "shapes measured: [shape_words [array get shape_count]]"
}
if {$measured == 0} {
  give_up "$def holds no shape on M1 to M9"
}

# What the second tile's session measured on its side is written for the first tile's session, which takes it
# into its own findings on the seam.
set second_keys {die micron shape_count closest near_count edge_count seam_shapes straps edge_pins findings}
if {$measuring} {
  set second(die) [list $west $south $east $north]
  set second(micron) $micron
  set second(shape_count) [array get shape_count]
  foreach name {closest near_count edge_count} {
    set second($name) {}
    foreach layer $routing_layers {
      foreach side $measure_sides {
        lappend second($name) "$layer,$side" [set ${name}($layer,$side)]
      }
    }
  }
  foreach name {seam_shapes straps edge_pins findings} {
    set second($name) [set $name]
  }
  set channel [open $::env(SEAM_MEASURE) w]
  foreach name $second_keys {
    puts $channel [list set second($name) $second($name)]
  }
  close $channel
  puts "SEAM MEASURED [join $measure_sides {, }] edge of $def: $::env(SEAM_MEASURE)"
  exit 0
}
if {$two_tiles} {
  if {[catch {close $second_session} message]} {
    set reason [lindex [split $message \n] 0]
    if {[file readable $second_log]} {
      set channel [open $second_log]
      foreach line [split [read $channel] \n] {
        if {[string match "SEAM FAIL*" $line]} {
          set reason $line
        }
      }
      close $channel
    }
    unset second_session
    give_up "the session of the $out_side tile failed: $reason ($second_log)"
  }
  unset second_session
  if {[catch {source $second_data} message]} {
    give_up "the $out_side tile's measurements cannot be read from $second_data: $message"
  }
  foreach name $second_keys {
    if {![info exists second($name)]} {
      give_up "$second_data lacks the $out_side tile's $name"
    }
  }
  if {$second(micron) != $micron} {
    give_up "$second_def has [expr {int($second(micron))}] database units a micron and $def [expr {int($micron)}]"
  }
  puts "shapes measured in the $out_side tile: [shape_words $second(shape_count)]"
  lassign $second(die) second_west second_south second_east second_north
  if {$tile_stacking eq "row" && ($second_south != $south || $second_north != $north)} {
    fail "the $in_side tile spans y [um $south] to [um $north] um and the $out_side tile [um $second_south] to\
      [um $second_north] um: they do not abut on the whole seam"
  }
  if {$tile_stacking eq "column" && ($second_west != $west || $second_east != $east)} {
    fail "the $in_side tile spans x [um $west] to [um $east] um and the $out_side tile [um $second_west] to\
      [um $second_east] um: they do not abut on the whole seam"
  }
  foreach message $second(findings) {
    fail "in the $out_side tile: $message"
  }
  array set closest $second(closest)
  array set near_count $second(near_count)
  array set edge_count $second(edge_count)
  set seam_shapes [concat $seam_shapes $second(seam_shapes)]
  set straps [concat $straps $second(straps)]
  set edge_pins [concat $edge_pins $second(edge_pins)]
}
foreach layer $routing_layers {
  set line [format "%-3s half spacing %s um" $layer [um [expr {[dict get $spacing $layer] / 2.0}]]]
  foreach side $seam_sides {
    set best $closest($layer,$side)
    set nearest [expr {$best eq "" ? "none" : "[um [lindex $best 0]] um ([lindex $best 1] of [lindex $best 2])"}]
    append line [format ", %s %d within 0.1 um of which %d excepted, closest other %s" $side \
      $near_count($layer,$side) $edge_count($layer,$side) $nearest]
  }
  puts $line
}

# STRAPS
# Each strap or supply pin on one edge needs one of the same net, layer and place along the edge on the other.
set strap_count 0
set supply_pin_count 0
foreach strap $straps {
  lassign $strap side net layer a0 a1 kind
  set other [opposite $side]
  if {$kind eq "strap"} {
    incr strap_count
  } else {
    incr supply_pin_count
  }
  if {[lsearch -exact $straps [list $other $net $layer $a0 $a1 $kind]] < 0} {
    fail "the $net $kind on $layer at [um $a0] to [um $a1] um on the $side edge has no partner on the $other edge"
  }
}
puts "straps at the edges: $strap_count"
if {$supply_pin_count > 0} {
  puts "supply pins at the edges: $supply_pin_count"
}

# PINS ACROSS THE SEAM
# A pin meets the pin of the complementary stream port on the other edge of the pair. In the row, a west pin
# may instead stand in the corridor's height where the neighbour has no shape on its layer.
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
  set span [along $side {*}$rect]
  set other [opposite $side]
  set partner [complement $port]
  set faced 0
  foreach candidate $edge_pins {
    lassign $candidate other_port other_side other_layer other_rect
    if {$other_port eq $partner && $other_side eq $other && $other_layer eq $layer
        && [along $other {*}$other_rect] eq $span} {
      set faced 1
    }
  }
  if {$faced} {
    incr facing
  } elseif {$has_corridor && $side eq "west" && $y0 >= 0 && $y1 <= $corridor_y} {
    if {[dict exists $in_corridor $layer]} {
      fail "$port on $layer faces the corridor, where $corridor_tile has [dict get $in_corridor $layer] shapes on $layer"
    } else {
      incr corridor_pins
      dict set corridor_layers_used $layer 1
    }
  } elseif {$partner eq "" && $has_corridor} {
    fail "$port on $layer at [um [lindex $span 0]] um on the $side edge faces neither a stream pin nor the corridor"
  } elseif {$partner eq ""} {
    fail "$port on $layer at [um [lindex $span 0]] um on the $side edge is not a stream pin"
  } else {
    fail "$port on $layer at [um [lindex $span 0]] um on the $side edge meets no pin of $partner"
  }
}
if {$has_corridor} {
  puts "pins at the edges: [llength $edge_pins], $facing facing their complement, $corridor_pins facing the corridor"
} else {
  puts "pins at the edges: [llength $edge_pins], $facing facing their complement"
}
foreach layer [dict keys $corridor_layers_used] {
  puts "corridor: no shape of $corridor_tile on $layer"
}

# SPACING ACROSS THE SEAM
# The s_out edge's shapes of one tile against the s_in edge's shapes of its neighbour (in the row, the east
# shapes of the west tile against the west shapes of the east tile), on one layer. A pair nearer than the
# spacing must be one connection: a stream port and its complement, or one supply net.
set pairs 0
foreach east_shape $seam_shapes {
  lassign $east_shape side layer east_distance ey0 ey1 east_role east_port east_kind east_net
  if {$side ne $out_side} {
    continue
  }
  foreach west_shape $seam_shapes {
    lassign $west_shape side west_layer west_distance wy0 wy1 west_role west_port west_kind west_net
    if {$side ne $in_side || $west_layer ne $layer || ($east_role eq "other" && $west_role eq "other")} {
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
      fail "the $east_kind of $east_net on the $out_side edge meets the $west_kind of $west_net on the $in_side edge on $layer\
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
