# A level's abstract at the slow corner and its timing model at this corner, in the folder given. The
# abstract's options come from each level's views script, so that a level can change them on one line.
proc write_views {views abstract_options header} {
  set level $::level
  set corner $::corner

  # ABSTRACT
  if {$corner eq "SS"} {
    write_abstract_lef {*}$abstract_options $views/$level.lef
  }

  # TIMING MODEL
  write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

  # The model's first line says which layout it comes from.
  set file [open $views/${level}_$corner.lib]
  set model [read $file]
  close $file
  set file [open $views/${level}_$corner.lib w]
  puts $file "/* $header */"
  puts -nonewline $file $model
  close $file
}
