source [file join [file dirname [info script]] layout_common.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(ABUTMENT_OUT)
set_thread_count $::env(ABUTMENT_THREADS)

proc verdict {} {
  check_verdict "ABUTMENT ROUTE"
}

# The row product's tiles stand side by side in a row, west to east; the column derivative's stand in a column,
# north to south (tile_stacking in scripts/layout_common.tcl, from LAYOUT_VARIANT).

# A step that errors is a failure of the check, and the steps after it are not run.
proc step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$name: [lindex [split $message \n] 0]"
    verdict
  }
}

# TILE ABSTRACT
step "reading the abstract" {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(ABUTMENT_LEF)
}
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set tile ""
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "BLOCK"} {
      set tile $master
    }
  }
}
if {$tile eq ""} {
  fail "$::env(ABUTMENT_LEF) holds no block"
  verdict
}
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
puts [format "tile %s: %.3f x %.3f um from %s" [$tile getName] [expr {double($tile_width) / $units}] \
  [expr {double($tile_height) / $units}] $::env(ABUTMENT_LEF)]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# The bounding box of a pin's shapes, in the tile's own coordinates, and the layers they are on.
proc pin_shape {name} {
  set term [$::tile findMTerm $name]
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

# PORTS OF THE TILE
# Buses are kept whole for the row's netlist, each with its width and direction.
set buses {}
foreach term [$tile getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set bit ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set buses $name direction [string tolower [$term getIoType]]
  if {![dict exists $buses $name bits]} {
    dict set buses $name bits {}
  }
  if {$bit ne ""} {
    dict set buses $name bits [linsert [dict get $buses $name bits] end $bit]
  }
}

# A layer's pitch in database units, and the greatest common divisor of two, for the margins below.
proc layer_pitch {name} {
  return [[$::tech findLayer $name] getPitch]
}
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
proc bus_bits {name} {
  set bits [dict get $::buses $name bits]
  if {[llength $bits] == 0} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -decreasing $bits] {format {%s[%d]} $name $bit}]
}

proc bus_range {name} {
  set bits [dict get $::buses $name bits]
  if {[llength $bits] == 0} {
    return ""
  }
  return "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
}

set register_port {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
set clock_and_reset {clk rst_n}
set scan_port {scan_en scan_in scan_out}
set missing {}
foreach name [concat $register_port $clock_and_reset [expr {$tile_stacking eq "column" ? $scan_port : {}}]] {
  if {![dict exists $buses $name]} {
    lappend missing $name
  }
}
set hop {}
dict for {name properties} $buses {
  if {[regexp {^s_out_(\w+)$} $name -> field]} {
    if {![dict exists $buses s_in_$field]} {
      lappend missing s_in_$field
    }
    lappend hop $field
  }
}
if {[llength $hop] == 0} {
  lappend missing s_out_*
}
if {[llength $missing] > 0} {
  fail "the tile has no port [join $missing {, }]"
  verdict
}

if {$tile_stacking eq "row"} {
  # ROW NETLIST
  # u_west drives the stream hop into u_east. The east tile's register port, and each tile's clock and reset,
  # come from ports of the row.
  set ports {}
  set declarations {}
  set west_connections {}
  set east_connections {}
  foreach tile_side {west east} {
    foreach name $clock_and_reset {
      lappend ports ${tile_side}_$name
      lappend declarations "  input ${tile_side}_$name;"
      lappend ${tile_side}_connections ".$name\(${tile_side}_$name\)"
    }
  }
  foreach name $register_port {
    lappend ports east_$name
    lappend declarations "  [dict get $buses $name direction] [bus_range $name]east_$name;"
    lappend east_connections ".$name\(east_$name\)"
  }
  foreach field $hop {
    lappend declarations "  wire [bus_range s_out_$field]hop_$field;"
    lappend west_connections ".s_out_$field\(hop_$field\)"
    lappend east_connections ".s_in_$field\(hop_$field\)"
  }
  set netlist $out/tile_row.v
  set file [open $netlist w]
  puts $file "module tile_row ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  [$tile getName] u_west ([join $west_connections {, }]);"
  puts $file "  [$tile getName] u_east ([join $east_connections {, }]);"
  puts $file "endmodule"
  close $file
  step "linking the row" {
    read_verilog $netlist
    link_design tile_row
  }
  set block [ord::get_db_block]

  # OUTLINE
  # The south margin is the least whole number of M4 and M6 pitches over the SoC's minimum, so that the
  # tiles' horizontal pins stay on the row's tracks.
  set grid [expr {[layer_pitch M4] * [layer_pitch M6] / [gcd [layer_pitch M4] [layer_pitch M6]]}]
  set margin [expr {int(ceil($::env(ABUTMENT_MARGIN) * $units / double($grid))) * $grid}]
  set row_width [expr {2 * $tile_width}]
  set row_height [expr {$tile_height + $margin}]
  $block setDieArea [odb::new_Rect 0 0 $row_width $row_height]
  source $platform/openRoad/make_tracks.tcl
  puts "row: [um $row_width] x [um $row_height] um, south margin [um $margin] um"

  set origins [dict create west 0 east $tile_width]
  foreach tile_side {west east} {
    set instance [$block findInst u_$tile_side]
    $instance setOrient R0
    $instance setLocation [dict get $origins $tile_side] $margin
    $instance setPlacementStatus FIRM
    puts "u_$tile_side at ([um [dict get $origins $tile_side]], [um $margin])"
  }

  # CORRIDOR
  # The corridor stands in the tile's south-east corner, its size from the floorplan. Obstructions of the
  # abstract inside it on M4 and M5 are reported, and the router judges whether they leave a way through.
  lassign $::env(ABUTMENT_CORRIDOR) corridor_width corridor_height
  set corridor [list [expr {$tile_width - round($corridor_width * $units)}] 0 $tile_width [expr {round($corridor_height * $units)}]]
  lassign $corridor corridor_x0 corridor_y0 corridor_x1 corridor_y1
  puts "corridor: x [um $corridor_x0] to [um $corridor_x1], y [um $corridor_y0] to [um $corridor_y1] of the tile"
  foreach layer {M4 M5} {
    set blocked 0
    foreach shape [$tile getObstructions] {
      if {[[$shape getTechLayer] getName] eq $layer && [$shape xMax] > $corridor_x0 && [$shape xMin] < $corridor_x1
          && [$shape yMax] > $corridor_y0 && [$shape yMin] < $corridor_y1} {
        incr blocked
      }
    }
    puts "corridor: $blocked obstructions of the abstract on $layer reach into it"
  }

  # ROW PORTS
  # Ports stand on the south boundary on M5 tracks, two pitches apart, so that a wire can run up beside each.
  set m5_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
  set m5_pitch [layer_pitch M5]
  set used_tracks {}
  proc free_track {x rule} {
    if {$rule eq "nearest"} {
      set distances [lmap track $::m5_tracks {expr {abs($track - $x)}}]
      set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    } else {
      set index [lsearch -integer -bisect $::m5_tracks [expr {$x - 1}]]
      incr index
    }
    while {[lsearch -exact $::used_tracks [expr {$index - 1}]] >= 0 || [lsearch -exact $::used_tracks $index] >= 0
           || [lsearch -exact $::used_tracks [expr {$index + 1}]] >= 0} {
      incr index
    }
    lappend ::used_tracks $index
    return [lindex $::m5_tracks $index]
  }

  proc place_port {port x} {
    place_pin -pin_name $port -layer M5 -location [list [um $x] 0] -force_to_die_boundary
  }

  # Clock and reset of each tile: below their own pins.
  foreach tile_side {west east} {
    foreach name $clock_and_reset {
      lassign [pin_shape $name] box layers
      set x [expr {[dict get $origins $tile_side] + ([lindex $box 0] + [lindex $box 2]) / 2}]
      set track [free_track $x nearest]
      step "placing ${tile_side}_$name" {place_port ${tile_side}_$name $track}
      puts [format "port %s at x %s under u_%s/%s on %s at (%s, %s)" ${tile_side}_$name [um $track] $tile_side $name \
        [join $layers /] [um [expr {[dict get $origins $tile_side] + [lindex $box 0]}]] [um [expr {$margin + [lindex $box 1]}]]]
    }
  }

  # Register port of the east tile: up the west tile's corridor, the port of the highest pin westmost so that
  # no wire has to cross another on its way east.
  set register_pins {}
  foreach name $register_port {
    foreach bit [bus_bits $name] {
      lassign [pin_shape $bit] box layers
      lappend register_pins [list $bit [expr {([lindex $box 1] + [lindex $box 3]) / 2}] $layers [lindex $box 0]]
    }
  }
  set x [expr {[dict get $origins west] + $corridor_x0 + $m5_pitch}]
  set outside 0
  set port_tracks {}
  foreach pin [lsort -real -decreasing -index 1 $register_pins] {
    lassign $pin bit y layers pin_x
    set track [free_track $x east]
    set x [expr {$track + 2 * $m5_pitch}]
    lappend port_tracks $track
    if {$track > [dict get $origins west] + $corridor_x1 - $m5_pitch} {
      fail "the register port does not fit the corridor: no track for east_$bit"
      verdict
    }
    step "placing east_$bit" {place_port east_$bit $track}
    if {$pin_x != 0 || $y > $corridor_y1} {
      incr outside
      puts "note: u_east/$bit at ([um $pin_x], [um $y]) on [join $layers /] is not on the west edge within the corridor's height"
    }
  }
  puts "register port: [llength $register_pins] ports from x [um [lindex $port_tracks 0]] to [um [lindex $port_tracks end]]\
    in the west tile's corridor, $outside pins off the west edge within the corridor's height"
} else {
  # COLUMN NETLIST
  # u_north drives the stream hop into u_south. Every west pin of both tiles (the register port, clock, reset
  # and scan, and any other port whose pin stands on the west edge) comes from a port of the column, named
  # after its tile.
  set west_ports [concat $register_port $clock_and_reset $scan_port]
  dict for {name properties} $buses {
    if {$name in $west_ports || [regexp {^s_(in|out)_} $name]} {
      continue
    }
    foreach bit [bus_bits $name] {
      lassign [pin_shape $bit] box layers
      if {[llength $box] > 0 && [lindex $box 0] <= 0} {
        lappend west_ports $name
        break
      }
    }
  }
  set ports {}
  set declarations {}
  set north_connections {}
  set south_connections {}
  foreach tile_side {north south} {
    foreach name $west_ports {
      lappend ports ${tile_side}_$name
      lappend declarations "  [dict get $buses $name direction] [bus_range $name]${tile_side}_$name;"
      lappend ${tile_side}_connections ".$name\(${tile_side}_$name\)"
    }
  }
  foreach field $hop {
    lappend declarations "  wire [bus_range s_out_$field]hop_$field;"
    lappend north_connections ".s_out_$field\(hop_$field\)"
    lappend south_connections ".s_in_$field\(hop_$field\)"
  }
  set netlist $out/tile_column.v
  set file [open $netlist w]
  puts $file "module tile_column ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  [$tile getName] u_north ([join $north_connections {, }]);"
  puts $file "  [$tile getName] u_south ([join $south_connections {, }]);"
  puts $file "endmodule"
  close $file
  step "linking the column" {
    read_verilog $netlist
    link_design tile_column
  }
  set block [ord::get_db_block]

  # OUTLINE
  # The west margin, where the SoC's wires reach the tiles, is the least whole number of the vertical layers'
  # pitches (M3, M5, M7) over the SoC's minimum, so that the tiles' vertical shapes stay on the column's
  # tracks. The tiles abut at zero gap, the north tile one tile height above the south one, so their west pins
  # stay on the column's M4 tracks only if the tile's height is a whole number of M4 pitches.
  set grid 1
  foreach name {M3 M5 M7} {
    set grid [expr {$grid * [layer_pitch $name] / [gcd $grid [layer_pitch $name]]}]
  }
  set margin [expr {int(ceil($::env(ABUTMENT_MARGIN) * $units / double($grid))) * $grid}]
  set column_width [expr {$tile_width + $margin}]
  set column_height [expr {2 * $tile_height}]
  $block setDieArea [odb::new_Rect 0 0 $column_width $column_height]
  source $platform/openRoad/make_tracks.tcl
  puts "column: [um $column_width] x [um $column_height] um, west margin [um $margin] um"

  set origins [dict create north $tile_height south 0]
  foreach tile_side {north south} {
    set instance [$block findInst u_$tile_side]
    $instance setOrient R0
    $instance setLocation $margin [dict get $origins $tile_side]
    $instance setPlacementStatus FIRM
    puts "u_$tile_side at ([um $margin], [um [dict get $origins $tile_side]])"
  }

  # STRAPS ACROSS THE SEAM
  # The abstract's supply pins are its M9 straps. Each that reaches the tile's south edge must meet one of the
  # same net, at the same x, that reaches the north edge, where the south neighbour's strap continues it, and
  # each on the north edge one on the south edge.
  set strap_ends {}
  foreach term [$tile getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        if {[$shape yMin] <= 0} {
          lappend strap_ends [list south [$term getName] [$shape xMin] [$shape xMax]]
        }
        if {[$shape yMax] >= $tile_height} {
          lappend strap_ends [list north [$term getName] [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  set strap_count {}
  foreach strap_end $strap_ends {
    lassign $strap_end side net x0 x1
    set other [expr {$side eq "south" ? "north" : "south"}]
    if {[lsearch -exact $strap_ends [list $other $net $x0 $x1]] < 0} {
      fail "the $net strap on M9 at x [um $x0] to [um $x1] um reaches the $side edge, and no $net strap meets it on the $other edge"
    } elseif {$side eq "south"} {
      dict incr strap_count $net
    }
  }
  if {[dict size $strap_count] == 0} {
    fail "no M9 supply strap of the abstract crosses the seam"
  }
  puts "straps across the seam: [join [lmap {net count} $strap_count {format "%d of %s" $count $net}] {, }] on M9"

  # COLUMN PORTS
  # Each west pin of a tile gets a port on the column's west boundary, on the M4 track nearest the pin's
  # height, so that its wire runs straight across the margin. A pin that is not on the west edge gets its port
  # all the same, and the router judges whether it can be reached.
  set m4_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
  set used_tracks {}
  proc free_track {y} {
    set distances [lmap track $::m4_tracks {expr {abs($track - $y)}}]
    set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    while {[lsearch -exact $::used_tracks $index] >= 0} {
      incr index
    }
    lappend ::used_tracks $index
    return [lindex $::m4_tracks $index]
  }
  foreach tile_side {north south} {
    set origin [dict get $origins $tile_side]
    set count 0
    set outside 0
    set off_track 0
    set lowest {}
    set highest {}
    foreach name $west_ports {
      foreach bit [bus_bits $name] {
        lassign [pin_shape $bit] box layers
        set y [expr {$origin + ([lindex $box 1] + [lindex $box 3]) / 2}]
        set track [free_track $y]
        if {$track != $y} {
          incr off_track
        }
        step "placing ${tile_side}_$bit" {
          place_pin -pin_name ${tile_side}_$bit -layer M4 -location [list 0 [um $track]] -force_to_die_boundary
        }
        incr count
        set lowest [expr {$lowest eq "" ? $track : min($lowest, $track)}]
        set highest [expr {$highest eq "" ? $track : max($highest, $track)}]
        if {$name in $clock_and_reset} {
          puts [format "port %s at y %s beside u_%s/%s on %s at (%s, %s)" ${tile_side}_$bit [um $track] $tile_side $bit \
            [join $layers /] [um [expr {$margin + [lindex $box 0]}]] [um [expr {$origin + [lindex $box 1]}]]]
        }
        if {[lindex $box 0] > 0} {
          incr outside
          puts "note: u_$tile_side/$bit at ([um [lindex $box 0]], [um [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]) on [join $layers /] is not on the west edge"
        }
      }
    }
    puts "west pins of u_$tile_side: $count ports on the column's west boundary from y [um $lowest] to [um $highest];\
      pins off the west edge: $outside, off the column's M4 tracks: $off_track"
  }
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
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [pin_shape [[$iterm getMTerm] getName]] 1]]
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
