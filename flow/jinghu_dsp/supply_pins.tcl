source [file join [file dirname [info script]] .. setup.tcl]

read_db $out/2_pdn.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The SoC drops its bump vias onto the M9 straps, so every M9 strap is a supply pin over its full length.
# The grid's own pins at the strap ends go, since the SoC connects nowhere else.
set pin_layer [[$block getTech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $pin_layer || [$box getDY] <= [$box getDX]} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "no M9 strap of $name to make a pin of"
  }
  puts "supply pins of $name: $straps M9 straps"
}

save_stage 2_pdn
