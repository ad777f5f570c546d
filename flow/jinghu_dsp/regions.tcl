# UNIT REGIONS
# Each unit is held to the part of the die where its data flow wants it, so that only the planned buses
# cross the west channel: the register crossing's fields and read data, and in the row tile the input FIFO's
# output. Left free, the placer splits units between the west column and the spine, and their wires detour
# through the channel. The regions, each a box x0 x1 y0 y1 with its units, and the edge whose ports count
# for each region are the level's settings (unit_regions, region_edges), so each tile gives its own.
set block [ord::get_db_block]

# FREE ROOM
# A region is closed to every cell outside its group, and the buffers of ports, clock trees and repairs
# join no group, nor does the logic between two units. Each region therefore covers bands of four rows
# and leaves every fifth row free. The mouths of the west channel, where that logic gathers, and the
# clock hub at the spine centre, where the trunk's buffers stand, are left out of the regions whole, and so
# is the corridor where the tile has one.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows 4
set free_rows 1
set channel_bottom [expr {$south_row + $cluster_height}]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set centre_y [expr {($channel_bottom + $north_row) / 2}]
set windows [list \
  [list [expr {$west_column / 2}] [expr {$channel_bottom - 6}] $west_column [expr {$north_row + 6}]] \
  [list $spine_west [expr {$channel_bottom - 4}] [expr {$spine_west + 18}] [expr {$north_row + 4}]] \
  [list [expr {$centre_x - 6}] [expr {$centre_y - 6}] [expr {$centre_x + 6}] [expr {$centre_y + 6}]]]
if {[info exists corridor_width]} {
  lappend windows [list [expr {$die_width - $corridor_width}] 0 $die_width $corridor_height]
}

# REGISTERS BY UNIT NAME
set unit_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  dict for {region setting} $unit_regions {
    foreach unit [lindex $setting 1] {
      if {[string match $unit.* $name]} {
        dict set unit_of $inst $region
      }
    }
  }
}

# LOGIC BY ITS CONE
# A logic cell joins a unit's region only when every register, macro and port behind it and ahead of it
# lies in that region. Logic between two regions stays free, so the placer can put a read mux beside its
# sources and send one word across the channel. Ports count by their edge and macros by their column (the
# clusters' pins face the spine). The reset synchronizers and the registers of no unit reach every unit,
# so they count nowhere.
# Each region has a bit of its own, in the order of the settings.
set bits [dict create]
dict for {region setting} $unit_regions {
  dict set bits $region [expr {1 << [dict size $bits]}]
}
proc end_bit {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [dict get $::bits [expr {[[$inst getBBox] xCenter] / 1000.0 < $::west_column ? "west_units" : "spine_units"}]]
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
    return -1
  }
  if {[dict exists $::unit_of $inst] && ![string match *_rst_sync.* [$inst getName]]} {
    return [dict get $::bits [dict get $::unit_of $inst]]
  }
  return 0
}
proc port_bit {bterm} {
  set box [$bterm getBBox]
  set x [expr {[$box xCenter] / 1000.0}]
  set y [expr {[$box yCenter] / 1000.0}]
  if {$x <= $::core_margin} {
    set edge west
  } elseif {$x >= $::die_width - $::core_margin} {
    set edge east
  } elseif {$y <= $::core_margin} {
    set edge south
  } elseif {$y >= $::die_height - $::core_margin} {
    set edge north
  } else {
    return 0
  }
  if {[dict exists $::region_edges $edge]} {
    return [dict get $::bits [dict get $::region_edges $edge]]
  }
  return 0
}

set logic {}
set fanin [dict create]
set fanout [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_WELLTAP" || [end_bit $inst] >= 0} {
    continue
  }
  lappend logic $inst
  set before {}
  set after {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set side [expr {[$iterm isOutputSignal] ? "after" : "before"}]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      set bit [end_bit [$other getInst]]
      lappend $side [expr {$bit >= 0 ? $bit : [$other getInst]}]
    }
    foreach bterm [$net getBTerms] {
      lappend $side [port_bit $bterm]
    }
  }
  dict set fanin $inst $before
  dict set fanout $inst $after
}

proc cone_masks {logic links} {
  set mask [dict create]
  foreach inst $logic {
    dict set mask $inst 0
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $logic {
      set value [dict get $mask $inst]
      foreach link [dict get $links $inst] {
        set value [expr {$value | ([string is integer $link] ? $link : [dict get $mask $link])}]
      }
      if {$value != [dict get $mask $inst]} {
        dict set mask $inst $value
        set changed 1
      }
    }
  }
  return $mask
}
set behind [cone_masks $logic $fanin]
set ahead [cone_masks $logic $fanout]
dict for {region bit} $bits {
  set region_of_bit($bit) $region
}
foreach inst $logic {
  set mask [expr {[dict get $behind $inst] | [dict get $ahead $inst]}]
  if {[info exists region_of_bit($mask)]} {
    dict set unit_of $inst $region_of_bit($mask)
  }
}

# REGIONS AND GROUPS
# Each band of a column is cut where it meets a window.
proc band_pieces {x0 x1 y0 y1} {
  set pieces [list [list $x0 $x1]]
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$wy1 <= $y0 || $wy0 >= $y1} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$wx1 <= $px0 || $wx0 >= $px1} {
        lappend cut $piece
        continue
      }
      if {$wx0 > $px0} {
        lappend cut [list $px0 $wx0]
      }
      if {$wx1 < $px1} {
        lappend cut [list $wx1 $px1]
      }
    }
    set pieces $cut
  }
  return $pieces
}

set band_pitch [expr {($band_rows + $free_rows) * $row_height / 1000.0}]
set band_height [expr {$band_rows * $row_height / 1000.0}]
dict for {name setting} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  lassign [lindex $setting 0] x0 x1 region_y0 region_y1
  for {set y $region_y0} {$y < $region_y1} {set y [expr {$y + $band_pitch}]} {
    set y1 [expr {min($y + $band_height, $region_y1)}]
    foreach piece [band_pieces $x0 $x1 $y $y1] {
      lassign $piece px0 px1
      odb::dbBox_create $region [expr {round($px0 * 1000)}] [expr {round($y * 1000)}] \
        [expr {round($px1 * 1000)}] [expr {round($y1 * 1000)}]
    }
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {inst region_name} $unit_of {
    if {$region_name eq $name} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name: $members cells"
}
