# SCAN CHAINS BY LOCATION
# The scan flops are cut into equal bands across the die, one chain a band. Each chain runs north
# through the west half of its band and back south through the east half, in serpentine stripes, so
# it starts and ends near the scan pins on the south edge. Hardened blocks bring their own chains,
# which join the top chain named in scan_block_segments.
set block [ord::get_db_block]
set db [ord::get_db]
set stripe_height 2160

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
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

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set keyed {}
foreach flop $flops {
  lappend keyed [list [lindex [centre $flop] 0] $flop]
}
set flops {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend flops [lindex $item 1]
}

# CHAINS
set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set stages {}
  foreach flop [concat [serpentine [lrange $band 0 [expr {$half - 1}]] north] \
                       [serpentine [lrange $band $half end] south]] {
    lappend stages [list [$flop findITerm SI] [$flop findITerm QN]]
  }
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
