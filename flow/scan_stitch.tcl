# SCAN CHAINS BY LOCATION
# The scan flops of the core clock are cut into equal bands across the die, one chain a band. Each
# chain runs north through the west half of its band and back south through the east half, in
# serpentine stripes, so it starts and ends near the scan pins on the south edge. Hardened blocks
# bring their own chains, which join the top chain named in scan_block_segments.
#
# Flops of another clock form one run in the middle of the chain that passes nearest to them, behind
# a lockup latch at each change of clock. The scan ports are timed on the core clock, so no chain
# starts or ends on such a flop.
#
# A level may cut its bands from south to north instead (scan_band_axis y): each chain then runs east through
# the south half of its band and back west through the north half, in upright stripes, so that it starts and
# ends near scan pins on the west edge.
set block [ord::get_db_block]
set db [ord::get_db]
set stripe_height 2160

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set band_axis [expr {[info exists scan_band_axis] ? $scan_band_axis : "x"}]
proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    if {$::band_axis eq "y"} {
      lassign [list $y $x] x y
    }
    set stripe [expr {$y / $::stripe_height}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $flop]
  }
  set order [expr {$direction eq "north" ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  set result {}
  foreach item $keyed {
    lappend result [lindex $item 2]
  }
  return $result
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc join_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Removes a tie cell once its net feeds nothing.
proc drop_if_unused {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Drives scan_out from the chain's last stage through the port buffer.
proc drive_output {port net} {
  set out_net [port_net $port]
  set buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]] && $buffer eq "NULL"} {
        set buffer $driver
      } else {
        $iterm disconnect
      }
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_$::vt_tag] "scan_out_buffer_$port"]
    [$buffer findITerm Y] connect $out_net
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  join_input $input $net
  if {$old ne "NULL" && $old ne $net} {
    drop_if_unused $old
  }
}

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Inserts a latch, open while the launching clock is low, between a stage and the next.
proc lockup {stage} {
  set flop [lindex $stage 2]
  set name "scan_lockup_[$flop getName]"
  set latch [odb::dbInst_create $::block [$::db findMaster DLLx1_ASAP7_75t_$::vt_tag] $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  return [list [$latch findITerm D] [$latch findITerm Q] $latch]
}

# SCAN FLOPS BY CLOCK
set main_clock clk
set flops {}
set other_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  if {$root eq $main_clock} {
    lappend flops $inst
  } else {
    dict lappend other_flops $root $inst
  }
}
set keyed {}
foreach flop $flops {
  lappend keyed [list [lindex [centre $flop] [expr {$band_axis eq "y" ? 1 : 0}]] $flop]
}
set flops {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend flops [lindex $item 1]
}

# CHAINS
set total [llength $flops]
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set stages {}
  foreach flop [concat [serpentine [lrange $band 0 [expr {$half - 1}]] north] \
                       [serpentine [lrange $band $half end] south]] {
    lappend stages [list [$flop findITerm SI] [$flop findITerm QN] $flop]
  }
  dict set chains $chain $stages
}

# OTHER CLOCKS
# Each run goes after the stage nearest its first flop, away from both ends of the chain.
dict for {root run} $other_flops {
  set run [serpentine $run north]
  lassign [centre [lindex $run 0]] run_x run_y
  set best ""
  dict for {chain stages} $chains {
    for {set index 1} {$index < [llength $stages] - 1} {incr index} {
      lassign [centre [lindex $stages $index 2]] x y
      set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index]
      }
    }
  }
  lassign $best distance chain index
  set stages [dict get $chains $chain]
  set inserted [list [lockup [lindex $stages $index]]]
  foreach flop $run {
    lappend inserted [list [$flop findITerm SI] [$flop findITerm QN] $flop]
  }
  lappend inserted [lockup [lindex $inserted end]]
  dict set chains $chain [concat [lrange $stages 0 $index] $inserted [lrange $stages [expr {$index + 1}] end]]
  puts "scan: [llength $run] flops on $root join chain $chain after stage $index"
}

# STITCHING
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stages [dict get $chains $chain]
  if {[info exists scan_block_segments] && [dict exists $scan_block_segments $chain]} {
    foreach {name index} [dict get $scan_block_segments $chain] {
      set inst [$block findInst $name]
      lappend stages [list [$inst findITerm "scan_in\[$index\]"] [$inst findITerm "scan_out\[$index\]"]]
    }
  }

  set net [port_net "scan_in\[$chain\]"]
  foreach stage $stages {
    lassign $stage entry exit
    set old [$entry getNet]
    join_input $entry $net
    if {$old ne "NULL" && $old ne $net} {
      drop_if_unused $old
    }
    set net [output_net $exit]
  }
  drive_output "scan_out\[$chain\]" $net
  puts "scan chain $chain: [llength $stages] stages"
}
