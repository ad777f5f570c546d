source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

# The placed cluster serves until a routed one is named, with its parasitics.
if {[info exists ::env(LAYOUT_VIEW_DB)]} {
  read_db $::env(LAYOUT_VIEW_DB)
} else {
  read_db $out/3_place.odb
}

# The views leave out the driving cell of the inputs, which the top's own drivers replace.
set ::sdc_timing_views 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values
if {[info exists ::env(LAYOUT_VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LAYOUT_VIEW_SPEF)
  set source "routed, with its clock tree and extracted parasitics"
} else {
  estimate_parasitics -placement
  set source "placed, before its clock tree and routing; an estimate"
}

# Abstract options of the cluster
set abstract_options {-bloat_occupied_layers}
write_views $::env(LAYOUT_VIEWS) $abstract_options "$level $source, at corner $corner."
