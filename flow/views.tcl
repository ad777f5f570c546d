source [file join [file dirname [info script]] setup.tcl]

read_db $out/3_place.odb

# The views leave out the driving cell of the inputs, which the top's own drivers replace.
set ::sdc_timing_views 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set views $::env(LAYOUT_VIEWS)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
