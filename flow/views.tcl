source [file join [file dirname [info script]] setup.tcl]

read_db $out/3_place.odb

# The views leave out the driving cell of the inputs, which the top's own drivers replace.
set ::sdc_timing_views 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values
estimate_parasitics -placement

set views $::env(LAYOUT_VIEWS)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The model comes from a placed cluster with an ideal clock, so the file says that it is an estimate.
set file [open $views/${level}_$corner.lib]
set model [read $file]
close $file
set file [open $views/${level}_$corner.lib w]
puts $file "/* Estimate: $level placed, before its clock tree and routing, at corner $corner. */"
puts -nonewline $file $model
close $file
