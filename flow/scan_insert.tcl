# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive. Both keep the inverted state on QN, so the function
# through D is unchanged, and the chain through SI inverts at every stage. The swap destroys and
# remakes each instance, since the scan flop has two more pins.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

proc excluded_from_scan {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive tag] || [excluded_from_scan [$inst getName]]} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan swap: $swapped flops now scan flops, [llength $kept] sequential cells kept"
foreach name $kept {
  puts "  kept $name"
}
