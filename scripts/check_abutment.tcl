source [file join [file dirname [info script]] layout_common.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(ABUTMENT_OUT)
set_thread_count $::env(ABUTMENT_THREADS)

proc verdict {} {
  check_verdict "ABUTMENT ROUTE"
}

# The row product's tiles stand side by side in a row, west to east; the column derivative's stand in a column,
# north to south (tile_stacking in scripts/layout_common.tcl, from LAYOUT_VARIANT).
set tiles [dict get {row {west east} column {north south}} $tile_stacking]
lassign $tiles first second

# A step that errors is a failure of the check, and the steps after it are not run.
proc step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$name: [lindex [split $message \n] 0]"
    verdict
  }
}

# TILE ABSTRACTS
# ABUTMENT_LEF is the first tile's abstract (the west tile of a row, the north tile of a column), and the
# second tile's too unless ABUTMENT_SECOND_LEF names another. Two different tiles are two masters: where the
# second abstract names its block as the first does, it is read from a copy in which the block is named after
# its place (jinghu_dsp_east), and the timing session names the cell of its models alike.
set two_tiles [expr {[info exists ::env(ABUTMENT_SECOND_LEF)] && $::env(ABUTMENT_SECOND_LEF) ne ""}]
set lef($first) $::env(ABUTMENT_LEF)
set lef($second) [expr {$two_tiles ? $::env(ABUTMENT_SECOND_LEF) : $::env(ABUTMENT_LEF)}]
set db [ord::get_db]

# The block of the libraries that a read added.
proc read_block {file} {
  set before [$::db getLibs]
  read_lef $file
  set found ""
  foreach library [$::db getLibs] {
    if {$library in $before} {
      continue
    }
    foreach master [$library getMasters] {
      if {[$master getType] eq "BLOCK"} {
        set found $master
      }
    }
  }
  return $found
}
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

step "reading the abstract" {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  set master($first) [read_block $lef($first)]
}
if {$master($first) eq ""} {
  fail "$lef($first) holds no block"
  verdict
}
set renamed ""
if {$two_tiles} {
  set read_as $lef($second)
  step "reading the second abstract" {
    set name [$master($first) getName]
    set text [read_text $lef($second)]
    set pattern "(?n)^(\\s*(?:MACRO|END|FOREIGN)\\s+)[string map {. \\.} $name](?=\\s|$)"
    if {[regexp $pattern $text]} {
      set renamed ${name}_$second
      set read_as $out/${second}_tile.lef
      set channel [open $read_as w]
      puts -nonewline $channel [regsub -all $pattern $text "\\1$renamed"]
      close $channel
    }
    set master($second) [read_block $read_as]
  }
  if {$master($second) eq ""} {
    fail "$lef($second) holds no block"
    verdict
  }
} else {
  set master($second) $master($first)
}
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
foreach tile_side $tiles {
  set tile_width($tile_side) [$master($tile_side) getWidth]
  set tile_height($tile_side) [$master($tile_side) getHeight]
}
if {$two_tiles} {
  set same [expr {[read_text $lef($first)] eq [read_text $lef($second)] ? "the same text" : "different texts"}]
  set words {}
  foreach tile_side $tiles {
    set word [format "u_%s %s %.3f x %.3f um from %s" $tile_side [$master($tile_side) getName] \
      [expr {double($tile_width($tile_side)) / $units}] [expr {double($tile_height($tile_side)) / $units}] $lef($tile_side)]
    if {$tile_side eq $second && $renamed ne ""} {
      append word " (its block renamed in $read_as)"
    }
    lappend words $word
  }
  puts "tiles: [join $words {, }]; the abstracts are $same"
} else {
  set tile $master($first)
  puts [format "tile %s: %.3f x %.3f um from %s" [$tile getName] [expr {double($tile_width($first)) / $units}] \
    [expr {double($tile_height($first)) / $units}] $::env(ABUTMENT_LEF)]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# The bounding box of a pin's shapes, in its tile's own coordinates, and the layers they are on.
proc pin_shape {master name} {
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  set box {}
  set layers {}
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq {}} {
        set box $rect
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
          [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
      }
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [list $box [lsort -unique $layers]]
}

# Whether a box in a tile's coordinates reaches one of its edges, and the first edge that it reaches.
proc reaches {master box edge} {
  lassign $box x0 y0 x1 y1
  return [dict get [list west [expr {$x0 <= 0}] east [expr {$x1 >= [$master getWidth]}] south [expr {$y0 <= 0}] \
    north [expr {$y1 >= [$master getHeight]}]] $edge]
}
proc box_edge {master box} {
  foreach edge {west east south north} {
    if {[reaches $master $box $edge]} {
      return $edge
    }
  }
  return inside
}

# PORTS OF THE TILES
# Buses are kept whole for the netlist, each with its width, direction and the edges of its bits.
proc tile_buses {master} {
  set buses {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set bit ""
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set buses $name direction [string tolower [$term getIoType]]
    foreach key {bits edges} {
      if {![dict exists $buses $name $key]} {
        dict set buses $name $key {}
      }
    }
    if {$bit ne ""} {
      dict set buses $name bits [linsert [dict get $buses $name bits] end $bit]
    }
    set edge [box_edge $master [lindex [pin_shape $master [$term getName]] 0]]
    dict set buses $name edges [linsert [dict get $buses $name edges] end $edge]
  }

  # A bus stands on the edge of most of its bits, so that a single bit off its edge is still routed from the
  # side where the bus belongs.
  dict for {name properties} $buses {
    set counts {}
    foreach edge [dict get $properties edges] {
      dict incr counts $edge
    }
    set edge ""
    dict for {candidate count} $counts {
      if {$edge eq "" || $count > [dict get $counts $edge]} {
        set edge $candidate
      }
    }
    dict set buses $name edge $edge
  }
  return $buses
}
foreach tile_side $tiles {
  set buses($tile_side) [expr {$tile_side eq $second && !$two_tiles ? $buses($first) : [tile_buses $master($tile_side)]}]
}

# A layer's pitch in database units, and the greatest common divisor of two, for the margins below.
proc layer_pitch {name} {
  return [[$::tech findLayer $name] getPitch]
}
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
proc bus_bits {tile_side name} {
  set bits [dict get $::buses($tile_side) $name bits]
  if {[llength $bits] == 0} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -decreasing $bits] {format {%s[%d]} $name $bit}]
}

proc bus_range {tile_side name} {
  set bits [dict get $::buses($tile_side) $name bits]
  if {[llength $bits] == 0} {
    return ""
  }
  return "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
}

# Each tile has the named ports, and the first tile's s_out ports are the stream hop into the second tile's
# s_in ports of the same names and widths.
set register_port {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
set clock_and_reset {clk rst_n}
set scan_port {scan_en scan_in scan_out}
set named [concat $register_port $clock_and_reset $scan_port]
set hop {}
dict for {name properties} $buses($first) {
  if {[regexp {^s_out_(\w+)$} $name -> field]} {
    lappend hop $field
  }
}
foreach tile_side [expr {$two_tiles ? $tiles : [list $first]}] {
  set missing {}
  foreach name $named {
    if {![dict exists $buses($tile_side) $name]} {
      lappend missing $name
    }
  }
  if {$tile_side eq $second || !$two_tiles} {
    foreach field $hop {
      if {![dict exists $buses($second) s_in_$field]} {
        lappend missing s_in_$field
      }
    }
  }
  if {$tile_side eq $first && [llength $hop] == 0} {
    lappend missing s_out_*
  }
  if {[llength $missing] > 0} {
    fail "the tile [expr {$two_tiles ? "of u_$tile_side " : ""}]has no port [join $missing {, }]"
  }
}
if {$failures > 0} {
  verdict
}
foreach field $hop {
  if {[bus_range $first s_out_$field] ne [bus_range $second s_in_$field]} {
    fail "u_$first/s_out_$field [bus_range $first s_out_$field]and u_$second/s_in_$field [bus_range $second s_in_$field]differ in width"
  }
}
dict for {name properties} $buses($second) {
  if {[regexp {^s_in_(\w+)$} $name -> field] && $field ni $hop} {
    fail "u_$second/$name has no s_out_$field of u_$first to join"
  }
}
if {$failures > 0} {
  verdict
}
foreach tile_side $tiles {
  set bus_order($tile_side) [concat $named [lmap name [dict keys $buses($tile_side)] {expr {$name in $named ? [continue] : $name}}]]
}

# ARRANGEMENT
# The first tile drives the stream hop across the seam into the second. The SoC's wires reach the tiles across
# a margin on each of its sides: the row's south side, where every tile's clock, reset and scan pins are, and
# its west side, where the first tile's west pins are; the column's west side, where all its pins but the
# stream are. Two tiles abut on the whole seam: a row's tiles have one height, a column's one width.
set stacking_index [dict get {row 0 column 1} $tile_stacking]
set seam_edges [dict get {row {west east east west} column {north south south north}} $tile_stacking]
set soc_sides [dict get {row {west south} column {west}} $tile_stacking]
if {$tile_stacking eq "row" && $tile_height($first) != $tile_height($second)} {
  fail "u_$first is [um $tile_height($first)] um high and u_$second [um $tile_height($second)] um: they do not abut on the whole seam"
  verdict
}
if {$tile_stacking eq "column" && $tile_width($first) != $tile_width($second)} {
  fail "u_$first is [um $tile_width($first)] um wide and u_$second [um $tile_width($second)] um: they do not abut on the whole seam"
  verdict
}

# Each bus of each tile but the hop is reached from the side of the arrangement that its edge faces, if that
# side has a margin, or through the first tile's corridor if its edge is the second tile's seam. The stream's
# far ends face no margin, and the neighbouring tiles join them as at the seam.
set corridor_size [expr {[info exists ::env(ABUTMENT_CORRIDOR)] ? $::env(ABUTMENT_CORRIDOR) : ""}]
set ways {}
set far_ends {}
foreach tile_side $tiles {
  dict set ways $tile_side {}
  foreach name $bus_order($tile_side) {
    set hop_pattern [dict get [list $first s_out_* $second s_in_*] $tile_side]
    if {[string match $hop_pattern $name]} {
      continue
    }
    set edge [dict get $buses($tile_side) $name edge]
    if {$edge eq [dict get $seam_edges $tile_side]} {
      if {$tile_side eq $second && [llength $corridor_size] == 2} {
        dict lappend ways $tile_side [list $name corridor]
      } else {
        fail "u_$tile_side/$name stands on the seam, and no corridor leads to it"
      }
    } elseif {$edge in $soc_sides} {
      dict lappend ways $tile_side [list $name $edge]
    } elseif {[regexp {^s_(in|out)_} $name]} {
      dict lappend far_ends $tile_side $name
    } else {
      fail "u_$tile_side/$name stands on the $edge edge, where the SoC has no margin"
    }
  }
}
if {$failures > 0} {
  verdict
}

# NETLIST
# Every bus that the SoC reaches is a port of the arrangement, named after its tile.
set ports {}
set declarations {}
foreach tile_side $tiles {
  set connections($tile_side) {}
  foreach way [dict get $ways $tile_side] {
    set name [lindex $way 0]
    lappend ports ${tile_side}_$name
    lappend declarations "  [dict get $buses($tile_side) $name direction] [bus_range $tile_side $name]${tile_side}_$name;"
    lappend connections($tile_side) ".$name\(${tile_side}_$name\)"
  }
}
foreach field $hop {
  lappend declarations "  wire [bus_range $first s_out_$field]hop_$field;"
  lappend connections($first) ".s_out_$field\(hop_$field\)"
  lappend connections($second) ".s_in_$field\(hop_$field\)"
}
set module tile_$tile_stacking
set netlist $out/$module.v
set file [open $netlist w]
puts $file "module $module ([join $ports {, }]);"
puts $file [join $declarations \n]
foreach tile_side $tiles {
  puts $file "  [$master($tile_side) getName] u_$tile_side ([join $connections($tile_side) {, }]);"
}
puts $file "endmodule"
close $file
step "linking the $tile_stacking" {
  read_verilog $netlist
  link_design $module
}
set block [ord::get_db_block]

# OUTLINE
# A margin is the least whole number of pitches over the SoC's minimum of the signal layers whose tracks it
# shifts (the vertical layers for the west margin, the horizontal ones for the south margin), so that the
# tiles' shapes stay on the arrangement's tracks. The tiles abut at zero gap, so in a column their west pins
# stay on the column's M4 tracks only if the tile's height is a whole number of M4 pitches.
set margins {west 0 south 0}
foreach side $soc_sides {
  set grid 1
  foreach name {M2 M3 M4 M5 M6 M7} {
    if {[[$tech findLayer $name] getDirection] eq [dict get {west VERTICAL south HORIZONTAL} $side]} {
      set grid [expr {$grid * [layer_pitch $name] / [gcd $grid [layer_pitch $name]]}]
    }
  }
  dict set margins $side [expr {int(ceil($::env(ABUTMENT_MARGIN) * $units / double($grid))) * $grid}]
}
set offsets [dict get [list row [list west {0 0} east [list $tile_width($first) 0]] \
  column [list north [list 0 $tile_height($second)] south {0 0}]] $tile_stacking]
set origins {}
foreach tile_side $tiles {
  lassign [dict get $offsets $tile_side] x y
  dict set origins $tile_side [list [expr {[dict get $margins west] + $x}] [expr {[dict get $margins south] + $y}]]
}
set die_width [expr {[dict get $margins west] + $tile_width($first) + (1 - $stacking_index) * $tile_width($second)}]
set die_height [expr {[dict get $margins south] + $tile_height($second) + $stacking_index * $tile_height($first)}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set margin_words [lmap side $soc_sides {format "%s margin %s um" $side [um [dict get $margins $side]]}]
puts "$tile_stacking: [um $die_width] x [um $die_height] um, [join $margin_words {, }]"

foreach tile_side $tiles {
  lassign [dict get $origins $tile_side] x y
  set instance [$block findInst u_$tile_side]
  $instance setOrient R0
  $instance setLocation $x $y
  $instance setPlacementStatus FIRM
  puts "u_$tile_side at ([um $x], [um $y])"
}

# STRAPS ACROSS THE SEAM
# Each supply strap of the abstract that reaches one tile's edge at the seam must meet one of the same net,
# at the same place along the seam, on the other tile's edge. Straps that run across the seam must cross it,
# since the SoC feeds the whole column through them. Straps that run along it, as in the row, feed each tile
# on its own.
set seam_index [expr {1 - $stacking_index}]
set strap_ends {}
set crossing 0
set keyed_ends {}
foreach tile_side [expr {$two_tiles ? $tiles : [list $first]}] {
  set shape_index 0
  foreach term [$master($tile_side) getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} {
          continue
        }
        incr shape_index
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set low [lindex $box $seam_index]
        set high [lindex $box [expr {$seam_index + 2}]]
        if {[lindex $box [expr {$stacking_index + 2}]] - [lindex $box $stacking_index] > $high - $low} {
          incr crossing
        }
        # One tile stands on both sides unless there are two.
        foreach side [expr {$two_tiles ? [list $tile_side] : $tiles}] {
          if {[reaches $master($side) $box [dict get $seam_edges $side]]} {
            lappend keyed_ends [list $shape_index [lsearch $tiles $side] \
              [list $side [$term getName] [[$shape getTechLayer] getName] $low $high]]
          }
        }
      }
    }
  }
}
# The ends are taken shape by shape, the first tile's end of a shape before the second's.
set strap_ends [lmap end [lsort -integer -index 0 [lsort -integer -index 1 $keyed_ends]] {lindex $end 2}]
set strap_count {}
set strap_layers {}
foreach strap_end $strap_ends {
  lassign $strap_end side net layer low high
  set other [expr {$side eq $first ? $second : $first}]
  if {[lsearch -exact $strap_ends [list $other $net $layer $low $high]] < 0} {
    fail "the $net strap on $layer from [um $low] to [um $high] um reaches the [dict get $seam_edges $side] edge,\
      and no $net strap meets it on the [dict get $seam_edges $other] edge"
  } elseif {$side eq $first} {
    dict incr strap_count $net
    dict set strap_layers $layer 1
  }
}
if {[dict size $strap_count] > 0} {
  puts "straps across the seam: [join [lmap {net count} $strap_count {format "%d of %s" $count $net}] {, }] on\
    [join [dict keys $strap_layers] /]"
} elseif {$crossing > 0} {
  fail "no supply strap of the abstract crosses the seam"
} else {
  puts "straps across the seam: none, the supply straps run along the seam"
}

# PORTS
# A pin reached from a side gets its port on that side's boundary, on the track nearest the pin, so that its
# wire runs straight across the margin: on M4 at the pin's height on the west side, on M5 below the pin on the
# south side. A pin that is not on its bus's edge gets its port all the same, and the router judges whether it
# can be reached. Ports on M5 keep a free track between them, so that a wire can run up beside each.
set side_layers {west M4 south M5}
foreach {side layer} $side_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$side eq "west"} {
    set tracks($layer) [lsort -integer [$grid getGridY]]
  } else {
    set tracks($layer) [lsort -integer [$grid getGridX]]
  }
  set used($layer) {}
}
set m5_pitch [layer_pitch M5]
proc free_track {layer coordinate rule} {
  upvar #0 tracks($layer) tracks used($layer) used
  if {$rule eq "nearest"} {
    set distances [lmap track $tracks {expr {abs($track - $coordinate)}}]
    set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  } else {
    set index [lsearch -integer -bisect $tracks [expr {$coordinate - 1}]]
    incr index
  }
  set gap [expr {$layer eq "M5" ? 1 : 0}]
  while {[llength [lmap other $used {expr {abs($other - $index) <= $gap ? $other : [continue]}}]] > 0} {
    incr index
  }
  lappend used $index
  return [lindex $tracks $index]
}

foreach side $soc_sides {
  set layer [dict get $side_layers $side]
  set across_index [dict get {west 1 south 0} $side]
  set word [dict get {west beside south under} $side]
  set axis [dict get {west y south x} $side]
  foreach tile_side $tiles {
    set origin [dict get $origins $tile_side]
    set count 0
    set outside 0
    set same_layer 0
    set off_track 0
    set lowest {}
    set highest {}
    foreach way [dict get $ways $tile_side] {
      lassign $way name way_side
      if {$way_side ne $side} {
        continue
      }
      foreach bit [bus_bits $tile_side $name] {
        lassign [pin_shape $master($tile_side) $bit] box layers
        set low [lindex $box $across_index]
        set high [lindex $box [expr {$across_index + 2}]]
        set at [expr {[lindex $origin $across_index] + ($low + $high) / 2}]
        set track [free_track $layer $at nearest]
        if {$layer in $layers} {
          incr same_layer
          if {$track != $at} {
            incr off_track
          }
        }
        if {$side eq "west"} {
          set location [list 0 [um $track]]
        } else {
          set location [list [um $track] 0]
        }
        step "placing ${tile_side}_$bit" {
          place_pin -pin_name ${tile_side}_$bit -layer $layer -location $location -force_to_die_boundary
        }
        incr count
        set lowest [expr {$lowest eq "" ? $track : min($lowest, $track)}]
        set highest [expr {$highest eq "" ? $track : max($highest, $track)}]
        if {$name in $clock_and_reset} {
          lassign $origin x y
          puts [format "port %s at %s %s %s u_%s/%s on %s at (%s, %s)" ${tile_side}_$bit $axis [um $track] $word $tile_side \
            $bit [join $layers /] [um [expr {$x + [lindex $box 0]}]] [um [expr {$y + [lindex $box 1]}]]]
        }
        if {[box_edge $master($tile_side) $box] ne $side} {
          incr outside
          puts "note: u_$tile_side/$bit at ([um [lindex $box 0]], [um [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]) on\
            [join $layers /] is not on the $side edge"
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set tracks_note [expr {$same_layer > 0 ? ", off the $tile_stacking's $layer tracks: $off_track" : ""}]
    puts "$side pins of u_$tile_side: $count ports on the $tile_stacking's $side boundary from $axis [um $lowest] to\
      [um $highest]; pins off the $side edge: $outside$tracks_note"
  }
}

# CORRIDOR
# The corridor stands in the first tile's corner at the seam on the south side, its size from the floorplan.
# Obstructions of the abstract inside it on M4 and M5 are reported, and the router judges whether they leave a
# way through. The second tile's pins at the seam are reached up the corridor, the port of the highest pin
# westmost so that no wire has to cross another on its way east.
set corridor_pins {}
foreach way [dict get $ways $second] {
  lassign $way name way_side
  if {$way_side ne "corridor"} {
    continue
  }
  foreach bit [bus_bits $second $name] {
    lassign [pin_shape $master($second) $bit] box layers
    lappend corridor_pins [list $bit [expr {([lindex $box 1] + [lindex $box 3]) / 2}] $layers [lindex $box 0]]
  }
}
if {[llength $corridor_pins] > 0} {
  lassign $corridor_size corridor_width corridor_height
  set corridor [list [expr {$tile_width($first) - round($corridor_width * $units)}] 0 $tile_width($first) \
    [expr {round($corridor_height * $units)}]]
  lassign $corridor corridor_x0 corridor_y0 corridor_x1 corridor_y1
  puts "corridor: x [um $corridor_x0] to [um $corridor_x1], y [um $corridor_y0] to [um $corridor_y1] of the tile"
  foreach layer {M4 M5} {
    set blocked 0
    foreach shape [$master($first) getObstructions] {
      if {[[$shape getTechLayer] getName] eq $layer && [$shape xMax] > $corridor_x0 && [$shape xMin] < $corridor_x1
          && [$shape yMax] > $corridor_y0 && [$shape yMin] < $corridor_y1} {
        incr blocked
      }
    }
    puts "corridor: $blocked obstructions of the abstract on $layer reach into it"
  }

  set first_x [lindex [dict get $origins $first] 0]
  set x [expr {$first_x + $corridor_x0 + $m5_pitch}]
  set outside 0
  set port_tracks {}
  foreach pin [lsort -real -decreasing -index 1 $corridor_pins] {
    lassign $pin bit y layers pin_x
    set track [free_track M5 $x east]
    set x [expr {$track + 2 * $m5_pitch}]
    lappend port_tracks $track
    if {$track > $first_x + $corridor_x1 - $m5_pitch} {
      fail "the corridor is too narrow: no track for ${second}_$bit"
      verdict
    }
    step "placing ${second}_$bit" {
      place_pin -pin_name ${second}_$bit -layer M5 -location [list [um $track] 0] -force_to_die_boundary
    }
    if {$pin_x != 0 || $y > $corridor_y1} {
      incr outside
      puts "note: u_$second/$bit at ([um $pin_x], [um $y]) on [join $layers /] is not on the west edge within the corridor's height"
    }
  }
  puts "corridor: [llength $corridor_pins] ports of u_$second from x [um [lindex $port_tracks 0]] to [um [lindex $port_tracks end]]\
    in u_$first's corridor, $outside pins off the west edge within the corridor's height"
}

# STREAM ENDS
dict for {tile_side names} $far_ends {
  set count [llength [concat {*}[lmap name $names {bus_bits $tile_side $name}]]]
  puts "stream end of u_$tile_side, left to the next tile: $count pins of [join $names {, }]"
}

# ROUTING
# The tiles block the router by their abstract. M8 and M9 carry power only.
set_routing_layers -signal M2-M7
set congestion $out/congestion.rpt
file delete -force $congestion
set global_error [catch {global_route -verbose -congestion_report_file $congestion} message]

# A net that global routing cannot fit names the edges it overflows in the congestion report.
if {[file exists $congestion]} {
  set file [open $congestion]
  set text [read $file]
  close $file
  set overflows {}
  foreach {match net} [regexp -all -inline {net:(\S+)} $text] {
    dict incr overflows $net
  }
  dict for {net edges} $overflows {
    fail "global route: net $net overflows $edges edges ($congestion)"
  }
}
if {$global_error} {
  fail "global route: [lindex [split $message \n] 0]"
  verdict
}
set report $out/route_drc.rpt
file delete -force $report
step "detailed route" {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
write_db $out/$tile_stacking.odb
write_def $out/$tile_stacking.def

# RESULT OF THE ROUTE
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^\s*violation type:} $text]
}
set violations [count_violations $report]
puts "detailed route: $violations violations ($report)"
if {$violations > 0} {
  fail "detailed route leaves $violations violations"
}
set check $out/check_drc.rpt
file delete -force $check
step "DRC check" {
  drt::check_drc -output_file $check
}
if {![file exists $check]} {
  fail "the DRC check wrote no report $check"
} else {
  set markers [count_violations $check]
  puts "DRC check: $markers violations ($check)"
  if {$markers > 0} {
    fail "the DRC check finds $markers violations on the $tile_stacking"
  }
}

# Every net of the row (or column) must be joined. The hop's pins meet at the seam on the same layer, so a hop
# net may have no wire at all.
proc pins_meet {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set mterm [$iterm getMTerm]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [pin_shape [$mterm getMaster] [$mterm getName]] 1]]
  }
  if {[llength $shapes] != 2} {
    return 0
  }
  lassign $shapes first second
  lassign $first ax0 ay0 ax1 ay1 a_layers
  lassign $second bx0 by0 bx1 by1 b_layers
  set shared [lmap layer $a_layers {expr {$layer in $b_layers ? $layer : [continue]}}]
  return [expr {[llength $shared] > 0 && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
set wire_length 0
set seam_joints 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set wire_length [expr {$wire_length + $length}]
  if {$length > 0} {
    continue
  }
  if {[string match hop_* [$net getName]] && [pins_meet $net]} {
    incr seam_joints
  } else {
    fail "net [$net getName] has no wire"
  }
}
puts "nets: [llength [$block getNets]], [um $wire_length] um of wire, $seam_joints joined pin to pin at the seam"
if {![design_is_routed -verbose]} {
  fail "the $tile_stacking is not fully routed"
}

# PARASITICS
step "extraction" {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$tile_stacking.spef
}
verdict
