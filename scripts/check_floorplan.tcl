# FLOORPLAN AND SCAN TARGETS
# Targets of each level. Pin sides list every port by pattern; the first match decides.
set targets {
  dsp_cluster {
    utilization 54
    utilization_band 0.5
    top_layer M6
    scan_chains 4
    macros {*u_hist* {fakeram7_256x32 MY} *u_coef* {fakeram7_256x32 MY}}
    pins {
      clk east rst_n east stall east op_in* east link_* east shm_* east cfg_* east
      scan_* south
    }
  }
  jinghu_dsp {
    top_layer M7
    scan_chains 8
    channel 12
    macros {
      *u_imem* {fakeram_256x128 R0}
      *u_bank0* {fakeram7_256x32 MY} *u_bank1* {fakeram7_256x32 MY}
      *u_bank2* {fakeram7_256x32 MY} *u_bank3* {fakeram7_256x32 MY}
      *u_bank4* {fakeram7_256x32 R0} *u_bank5* {fakeram7_256x32 R0}
      *u_bank6* {fakeram7_256x32 R0} *u_bank7* {fakeram7_256x32 R0}
      u_cluster0 {dsp_cluster MX} u_cluster1 {dsp_cluster R0}
      u_cluster2 {dsp_cluster MY} u_cluster3 {dsp_cluster R180}
    }
    pins {
      clk southwest rst_n southwest
      s_in_* west reg_* west s_out_* east scan_* south
    }
    corridor {layers {M4 M5} ports reg_* port_count 85 tracks_per_port 2 track_pitch 0.048 margin 1.0}
  }
}

# TARGETS OF A VARIANT
# A variant's targets stand in place of the row product's for the levels that it names: each key it gives
# replaces the row product's, and the keys under drop are taken away. The column derivative's
# cluster has the row cluster's targets. Its tile has the row tile's macros, channels, routing and chains, but
# the sample input on the north edge and the output on the south edge, each s_out pin at the x and on the layer
# of its s_in pin, so that it meets the south neighbour's; the register port, clock, reset and scan on the west
# edge, which faces the SoC; no corridor; and a height that is a whole number of pitches of the west pins'
# layers, so that the west pins of every tile in a column stand on the SoC's tracks.
#
# The parity derivative keeps the row product's targets at both levels, with its own SRAMs in the same places
# and orientations: the kit's 256x34 macro in place of every 256x32 one, and at the top the instruction
# memory's parity macro (u_imem.u_parity, fakeram_512x8) beside its data macro (u_imem.u_macro), mirrored about
# its horizontal axis as the tile's settings place it (flow/jinghu_dsp/par.tcl). Its cluster's outline is its
# own, the cluster is held to the same utilization, and its one new port, perr, stands on the east (spine) edge
# with every other signal pin.
set variant_targets {
  par {
    dsp_cluster {
      macros {*u_hist* {fakeram7_256x34 MY} *u_coef* {fakeram7_256x34 MY}}
      pins {
        clk east rst_n east stall east op_in* east link_* east shm_* east cfg_* east perr east
        scan_* south
      }
    }
    jinghu_dsp {
      macros {
        *u_imem.u_macro* {fakeram_256x128 R0} *u_imem.u_parity* {fakeram_512x8 MX}
        *u_bank0* {fakeram7_256x34 MY} *u_bank1* {fakeram7_256x34 MY}
        *u_bank2* {fakeram7_256x34 MY} *u_bank3* {fakeram7_256x34 MY}
        *u_bank4* {fakeram7_256x34 R0} *u_bank5* {fakeram7_256x34 R0}
        *u_bank6* {fakeram7_256x34 R0} *u_bank7* {fakeram7_256x34 R0}
        u_cluster0 {dsp_cluster MX} u_cluster1 {dsp_cluster R0}
        u_cluster2 {dsp_cluster MY} u_cluster3 {dsp_cluster R180}
      }
    }
  }
  col {
    jinghu_dsp {
      drop {corridor}
      pins {
        clk west_corner rst_n west_corner
        s_in_* north s_out_* south reg_* west scan_* west
      }
      pin_layers {s_in_* M5 s_out_* M5 clk M4 rst_n M4 reg_* M4 scan_* M4}
      stack_layers {M4}
      stream_pairs x
      no_corridor {M3 M4 M5 M6}
    }
  }
}

# STAGE
# CHECK_FLOORPLAN_STAGE chooses the layout judged: place (the default) judges a placed or routed layout;
# floorplan judges a layout before placement (the floorplan or the power grid stage, 2_pdn.def by default).
# Before placement the check holds the layout to every target that a floorplan fixes, and leaves out what only
# placement makes: the scan chains, which the place stage stitches, and the place of the cells that it places.
# Each judgement left out is written in the log as a SKIP line with its reason.
set stage [expr {[info exists ::env(CHECK_FLOORPLAN_STAGE)] ? $::env(CHECK_FLOORPLAN_STAGE) : "place"}]
if {$stage ni {place floorplan}} {
  puts "FAIL CHECK_FLOORPLAN_STAGE is $stage, neither place nor floorplan"
  puts "floorplan check of $::env(LAYOUT_LEVEL): 1 failures"
  exit 1
}
set early [expr {$stage eq "floorplan"}]
set level $::env(LAYOUT_LEVEL)
set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF)
  : "$::env(LAYOUT_OUT)/[expr {$early ? "2_pdn" : "3_place"}].def"}]
source [file join [file dirname [info script]] layout_common.tcl]
source_level_settings $level
set target [dict get $targets $level]
if {[dict exists $variant_targets $variant $level]} {
  set own [dict get $variant_targets $variant $level]
  if {[dict exists $own drop]} {
    set target [dict remove $target {*}[dict get $own drop]]
    set own [dict remove $own drop]
  }
  set target [dict merge $target $own]
}
# Judgements left out before placement, each with its reason, for the log and the verdict.
set skipped {}
proc skip {what reason} {
  puts "SKIP $what: $reason"
  lappend ::skipped $what
}
proc verdict {} {
  set name [expr {$::early ? "$::level before placement" : $::level}]
  set count [llength $::skipped]
  set left_out [expr {$::early ? ", $count [expr {$count == 1 ? "judgement" : "judgements"}] left out (SKIP lines)" : ""}]
  if {$::failures > 0} {
    puts "floorplan check of $name: $::failures failures$left_out"
    exit 1
  }
  puts "floorplan check of $name: pass$left_out"
  exit 0
}
if {$early && [info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  fail "CHECK_ROUTED asks for a routed layout, and the floorplan stage judges a layout before placement"
}
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# CORRIDOR IN THE SETTINGS
# The corridor must reach the east and south edges from inside the east strip, close the layers that the
# SoC routes on, give each register net its tracks, and cover the height of every register pin, placed by
# the settings' start and pitch, with a margin.
if {[dict exists $target corridor]} {
  set plan [dict get $target corridor]
  set corridor_box [list [expr {$die_width - $corridor_width}] 0.0 $die_width $corridor_height]
  puts [format "corridor: %.3f to %.3f um across, 0 to %.3f um up, on %s" [lindex $corridor_box 0] \
    $die_width $corridor_height $corridor_layers]
  if {[lindex $corridor_box 0] < $east_strip} {
    fail [format "the corridor reaches %.3f um into the east clusters" [expr {$east_strip - [lindex $corridor_box 0]}]]
  }
  foreach layer [dict get $plan layers] {
    if {$layer ni $corridor_layers} {
      fail "the corridor leaves $layer open to the tile's wires"
    }
  }
  set needed [expr {[dict get $plan port_count] * [dict get $plan tracks_per_port] * [dict get $plan track_pitch]}]
  if {$corridor_width < $needed} {
    fail [format "the corridor is %.3f um wide, and its %d nets need %.3f um" $corridor_width \
      [dict get $plan port_count] $needed]
  }
  set highest_pin [expr {$register_pins_start + ([dict get $plan port_count] - 1) * $pin_pitch}]
  if {$register_pins_start < [dict get $plan margin] || $highest_pin > $corridor_height - [dict get $plan margin]} {
    fail [format "the register pins run from %.3f to %.3f um, outside the corridor's %.3f um with its margin" \
      $register_pins_start $highest_pin $corridor_height]
  }
}

# NO CORRIDOR IN THE SETTINGS
# A tile without a corridor keeps none in its settings either.
if {[dict exists $target no_corridor]} {
  foreach name {corridor_width corridor_height corridor_layers} {
    if {[info exists $name]} {
      fail "the settings keep a corridor ($name [set $name])"
    }
  }
}
if {$def eq "none"} {
  verdict
}

# DESIGN
read_layout $platform $::env(LAYOUT_MACRO_LEF) $def
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::micron}]
}

# UTILIZATION
# Cells, taps and macros over the core. A DEF gives no core, so it is the die less the flow's margin.
set margin [expr {int($core_margin * $micron)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set unplaced 0
set unplaced_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  # Fillers are left out, so that the final layout is measured as the placement is.
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  # Before placement, a cell without a place is read at the origin; it is left out, and counted.
  if {$early && ![$inst isPlaced]} {
    incr unplaced
    set unplaced_area [expr {$unplaced_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set box [$inst getBBox]
  set left [expr {max([$box xMin], [$core xMin])}]
  set right [expr {min([$box xMax], [$core xMax])}]
  set bottom [expr {max([$box yMin], [$core yMin])}]
  set top [expr {min([$box yMax], [$core yMax])}]
  if {$right > $left && $top > $bottom} {
    set used [expr {$used + [um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%% of a %.1f um2 core, die %.3f x %.3f um" $utilization $core_area \
  [um [$die dx]] [um [$die dy]]]
if {$early} {
  puts [format "instances without a place: %d, %.1f um2 (%.2f%% of the core)" $unplaced $unplaced_area \
    [expr {100.0 * $unplaced_area / $core_area}]]
  if {$unplaced > 0} {
    set judged [expr {[dict exists $target corridor] ? "utilization, halos and corridor" : "utilization and halos"}]
    skip "$judged for the $unplaced instances without a place" \
      "the place stage places them; utilization counts the placed instances alone, as a ceiling"
  }
}
# The placed layout is held to the target as a ceiling, since the tree and repair still add cells. The
# routed layout is held to the target within its band.
set routed [expr {!$early && [info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  set band [expr {$routed ? [dict get $target utilization_band] : 0.0}]
  if {$utilization > $goal + $band} {
    fail [format "utilization %.2f%% is above %s%%" $utilization [expr {$goal + $band}]]
  }
  if {$routed && $utilization < $goal - $band} {
    fail [format "utilization %.2f%% is below %s%%" $utilization [expr {$goal - $band}]]
  }
}

# MACROS, ORIENTATION AND KEEP-OUTS
dict for {pattern expected} [dict get $target macros] {
  lassign $expected master orientation
  set found 0
  foreach macro $macros {
    if {![string match $pattern [$macro getName]]} {
      continue
    }
    incr found
    if {[[$macro getMaster] getName] ne $master} {
      fail "[$macro getName] is a [[$macro getMaster] getName], not a $master"
    }
    # A macro without a place has no orientation yet; it fails below.
    if {$early && ![$macro isPlaced]} {
      continue
    }
    if {[$macro getOrient] ne $orientation} {
      fail "[$macro getName] is placed [$macro getOrient], not $orientation"
    }
  }
  if {$found != 1} {
    fail "$found macros match $pattern, not one"
  }
}
# The floorplan places every macro; before placement one without a place is a fault of the floorplan.
if {$early} {
  foreach macro $macros {
    if {![$macro isPlaced]} {
      fail "[$macro getName] has no place ([$macro getPlacementStatus])"
    }
  }
}
if {!($macro_halo > 0)} {
  fail "the flow sets no macro halo"
}
foreach macro $macros {
  if {$early && ![$macro isPlaced]} {
    continue
  }
  set box [$macro getBBox]
  set keep_out [expr {int($macro_halo * $micron) - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ($early && ![$inst isPlaced])} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $keep_out && [$cell xMin] < [$box xMax] + $keep_out
        && [$cell yMax] > [$box yMin] - $keep_out && [$cell yMin] < [$box yMax] + $keep_out} {
      fail "[$inst getName] lies within the $macro_halo um halo of [$macro getName]"
      break
    }
  }
}

# PIN SIDES
set pin_rules [dict get $target pins]
set west_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $pin_rules {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set on_west [expr {[$box xMin] <= [$die xMin]}]
  set on_east [expr {[$box xMax] >= [$die xMax]}]
  set on_south [expr {[$box yMin] <= [$die yMin]}]
  set on_north [expr {[$box yMax] >= [$die yMax]}]
  set corner_reach [expr {10 * $micron}]
  switch $side {
    west { set ok $on_west }
    east { set ok $on_east }
    south { set ok $on_south }
    north { set ok $on_north }
    southwest {
      set ok [expr {($on_west || $on_south) && [$box xMin] - [$die xMin] <= $corner_reach
                    && [$box yMin] - [$die yMin] <= $corner_reach}]
    }
    west_corner {
      set ok [expr {$on_west && [$box yMin] - [$die yMin] <= $corner_reach}]
    }
  }
  if {!$ok} {
    if {$side eq "west_corner"} {
      fail "port $name is not on the west edge at the south-west corner"
    } else {
      fail "port $name is not on the $side edge"
    }
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$pin_box getTechLayer]
  if {[dict exists $target pin_layers]} {
    foreach {pattern wanted} [dict get $target pin_layers] {
      if {[string match $pattern $name]} {
        if {[$layer getName] ne $wanted} {
          fail "port $name is on [$layer getName], not on $wanted"
        }
        break
      }
    }
  }
  if {$on_west} {
    dict set west_layers [$layer getName] 1
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "port $name is on [$layer getName], which has no tracks"
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set tracks [$grid getGridX]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
    fail [format "port %s is off the %s tracks at %.3f um" $name [$layer getName] [um $centre]]
  }
}

# TILES STACKED NORTH TO SOUTH
# The tile's height is a whole number of pitches of every layer that the west pins use, and of the layers
# that the targets name, so that each tile of a column finds its west pins on the same tracks.
if {[dict exists $target stack_layers]} {
  set height [$die dy]
  foreach name [lsort -unique [concat [dict get $target stack_layers] [dict keys $west_layers]]] {
    set pitch [[[$block getTech] findLayer $name] getPitch]
    if {$pitch <= 0 || $height % $pitch != 0} {
      fail [format "the tile is %.3f um tall, not a whole number of %s pitches of %.3f um" [um $height] $name [um $pitch]]
    } else {
      puts [format "tile height %.3f um: %d pitches of %s (%.3f um)" [um $height] [expr {$height / $pitch}] $name [um $pitch]]
    }
  }
}

# STREAM PINS ACROSS THE SEAM
# Each s_out pin stands at the x (or y) and on the layer of its s_in pin, as wide, so that it meets the
# neighbour's s_in pin when the tiles abut.
if {[dict exists $target stream_pairs]} {
  set axis [dict get $target stream_pairs]
  set pairs 0
  foreach bterm [$block getBTerms] {
    if {![regsub {^s_out_} [$bterm getName] s_in_ partner]} {
      continue
    }
    set other [$block findBTerm $partner]
    if {$other eq "NULL" || [llength [$bterm getBPins]] == 0 || [llength [$other getBPins]] == 0} {
      fail "[$bterm getName] has no pin of $partner to meet"
      continue
    }
    set out_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set in_box [lindex [[lindex [$other getBPins] 0] getBoxes] 0]
    if {$axis eq "x"} {
      set out_span [list [$out_box xMin] [$out_box xMax]]
      set in_span [list [$in_box xMin] [$in_box xMax]]
    } else {
      set out_span [list [$out_box yMin] [$out_box yMax]]
      set in_span [list [$in_box yMin] [$in_box yMax]]
    }
    set out_layer [[$out_box getTechLayer] getName]
    set in_layer [[$in_box getTechLayer] getName]
    if {$out_span ne $in_span || $out_layer ne $in_layer} {
      fail [format "%s on %s at %s %.3f to %.3f um does not meet %s on %s at %s %.3f to %.3f um" [$bterm getName] \
        $out_layer $axis [um [lindex $out_span 0]] [um [lindex $out_span 1]] $partner $in_layer $axis \
        [um [lindex $in_span 0]] [um [lindex $in_span 1]]]
    } else {
      incr pairs
    }
  }
  puts "stream pins: $pairs s_out pins at the $axis and on the layer of their s_in pins"
  if {$pairs == 0} {
    fail "no s_out pin meets an s_in pin"
  }
}

# NO CORRIDOR IN THE LAYOUT
# Without a corridor, no routing obstruction of the tile's own on the layers that a corridor would close
# reaches an edge of the die.
if {[dict exists $target no_corridor]} {
  set edge_obstructions 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni [dict get $target no_corridor]} {
      continue
    }
    if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || [$box xMax] >= [$die xMax]
        || [$box yMax] >= [$die yMax]} {
      incr edge_obstructions
      fail [format "an obstruction on %s at (%.3f, %.3f) to (%.3f, %.3f) um reaches the die edge" [$layer getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  puts "corridor: none, $edge_obstructions obstructions on [join [dict get $target no_corridor] {, }] at the die edges"
}

# ROUTING LAYERS
set top_layer_target [dict get $target top_layer]
if {$top_layer ne $top_layer_target || [lindex [split $signal_layers -] end] ne $top_layer_target
    || [lindex [split $clock_layers -] end] ne $top_layer_target} {
  fail "the flow routes up to $top_layer ($signal_layers, clocks $clock_layers), not $top_layer_target"
}
set top_routing_level [[[$block getTech] findLayer $top_layer_target] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level && [$bterm getSigType] ni {POWER GROUND}} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# CHANNEL
if {[dict exists $target channel]} {
  foreach {north south} {u_cluster1 u_cluster0 u_cluster2 u_cluster3} {
    set upper [$block findInst $north]
    set lower [$block findInst $south]
    if {$upper eq "NULL" || $lower eq "NULL"} {
      fail "cluster $north or $south is missing"
      continue
    }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    puts [format "channel between %s and %s: %.3f um" $north $south $gap]
    if {$gap < 0 || $gap > [dict get $target channel]} {
      fail [format "the channel between %s and %s is %.2f um wide" $north $south $gap]
    }
  }
}

# SCAN CHAINS
# A chain runs from scan_in[k] to scan_out[k] through the SI pins of scan flops and the chains of
# hardened blocks; buffers, inverters (the clock inverters too, which repair may use) and lockup latches may
# stand between stages.
if {$scan_chains != [dict get $target scan_chains]} {
  fail "the flow stitches $scan_chains chains, not [dict get $target scan_chains]"
}

# Before placement the chains are not stitched yet. The floorplan still gives each chain its ports: scan_in[k]
# and scan_out[k] for k below the target's count, and no other scan_in or scan_out port.
if {$early} {
  set scan_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)(\[\d+\])?$} [$bterm getName]]} {
      dict set scan_ports [$bterm getName] 1
    }
  }
  for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
    foreach end {in out} {
      if {![dict exists $scan_ports "scan_$end\[$chain\]"]} {
        fail "scan_$end\[$chain\] is missing"
      }
      dict unset scan_ports "scan_$end\[$chain\]"
    }
  }
  foreach name [dict keys $scan_ports] {
    fail "port $name is beyond the [dict get $target scan_chains] chains"
  }
  puts "scan ports: scan_in and scan_out for [dict get $target scan_chains] chains"
  skip "scan chains from scan_in to scan_out, each scan flop on a chain" \
    "the place stage stitches the chains (flow/scan_stitch.tcl)"
}

proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set on_chain {}
set blocks_on_chain {}
for {set chain 0} {!$early && $chain < [dict get $target scan_chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after $length stages ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object index
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      break
    }
    if {[dict exists $on_chain $object] || [dict exists $blocks_on_chain "$object $index"]} {
      fail "chain $chain meets a stage twice"
      break
    }
    incr length
    if {$kind eq "flop"} {
      dict set on_chain $object $chain
      set net [[$object findITerm QN] getNet]
    } else {
      dict set blocks_on_chain "$object $index" $chain
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $chain stops at an open output"
      break
    }
  }
  puts "scan chain $chain: $length stages"
}

# Every scan flop is on a chain, and its enable comes from scan_en.
set scan_flops 0
set enabled_flops 0
set enabled {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      dict set enabled $inst 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {!$early && ![dict exists $on_chain $inst]} {
    fail "scan flop [$inst getName] is on no chain"
  }
  if {![dict exists $enabled $inst]} {
    fail "scan flop [$inst getName] takes its enable from elsewhere"
  } else {
    incr enabled_flops
  }
}
set block_chains 0
foreach macro $macros {
  if {[[$macro getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
    if {$early} {
      incr block_chains
      continue
    }
    foreach mterm [[$macro getMaster] getMTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> index] && ![dict exists $blocks_on_chain "$macro $index"]} {
        fail "chain $index of [$macro getName] is on no top chain"
      }
    }
  }
}
if {$early} {
  puts "scan flops: $scan_flops, enabled from scan_en: $enabled_flops"
  if {$block_chains > 0} {
    skip "the chains of the $block_chains hardened blocks on the top's chains" \
      "the place stage stitches the chains (flow/scan_stitch.tcl)"
  }
} else {
  puts "scan flops: $scan_flops, on chains: [dict size $on_chain]"
}

# CORRIDOR IN THE LAYOUT
# No row, cell, supply or signal shape of the tile on the corridor's layers may lie in it, its layers must
# be blocked to the tile's router, and every register pin must stand at the height that the settings give.
if {[dict exists $target corridor]} {
  lassign [lmap value $corridor_box {expr {round($value * $micron)}}] cx0 cy0 cx1 cy1
  proc in_corridor {x0 y0 x1 y1} {
    return [expr {$x1 > $::cx0 && $x0 < $::cx1 && $y1 > $::cy0 && $y0 < $::cy1}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_corridor [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "row [$row getName] reaches into the corridor"
    }
  }
  foreach inst [$block getInsts] {
    if {$early && ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[in_corridor [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "[$inst getName] stands in the corridor"
    }
  }
  foreach layer [dict get $plan layers] {
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $cx0 && [$box yMin] <= $cy0
          && [$box xMax] >= $cx1 && [$box yMax] >= $cy1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail "the corridor is not blocked on $layer"
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [special_wire_via $box]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in [dict get $plan layers] && [in_corridor [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            fail "a [$net getName] shape on $layer lies in the corridor"
            break
          }
        }
      }
    }
  }
  # Signal wires are walked segment by segment, and a via counts on both of its layers.
  set decoder [odb::dbWireDecoder]
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {[llength $last] > 0 && $layer in [dict get $plan layers]} {
          lassign $last x0 y0
          lassign $point x1 y1
          if {[in_corridor [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1) + 1}] [expr {max($y0, $y1) + 1}]]} {
            dict set crossing [$net getName] $layer
          }
        }
        set last [lrange $point 0 1]
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        if {[llength $last] > 0} {
          lassign $last x y
          foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
            if {[$end getName] in [dict get $plan layers] && [in_corridor $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
              dict set crossing [$net getName] [$end getName]
            }
          }
        }
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  dict for {name layer} $crossing {
    fail "net $name runs in the corridor on $layer"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match [dict get $plan ports] [$bterm getName]]} {
      continue
    }
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $register_pins_start - $pin_pitch || $y > $highest_pin + $pin_pitch} {
      fail [format "register pin %s stands at %.3f um, outside %.3f to %.3f um" [$bterm getName] $y \
        $register_pins_start $highest_pin]
    }
  }
  if {$count != [dict get $plan port_count]} {
    fail "the tile has $count register ports, not [dict get $plan port_count]"
  }
  puts "corridor: $count register pins, [dict size $crossing] nets in it"
}

# VERDICT
verdict
