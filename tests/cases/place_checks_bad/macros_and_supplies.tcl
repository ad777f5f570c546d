source flow/setup.tcl
read_db $out/2_pdn.odb
read_sdc $::env(LAYOUT_SDC)
set_wire_values
set unmatched {}

# BAD LAYOUT
# The coefficient SRAM is moved onto the history SRAM, left unfixed, and one flop loses its supply.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_hist* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set history $inst
  }
  if {[string match *u_coef* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set coefficients $inst
  }
}
set location [$history getLocation]
$coefficients setPlacementStatus PLACED
$coefficients setLocation [expr {[lindex $location 0] + 1000}] [expr {[lindex $location 1] + 1000}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

source flow/place_checks.tcl
