set layout_common_dir [file dirname [file normalize [info script]]]

# FAILURES AND VERDICT
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Prints the verdict word with PASS or FAIL and the detail, and exits with 1 after any failure.
proc check_verdict {word {detail ""}} {
  puts "$word [expr {$::failures == 0 ? "PASS" : "FAIL"}]$detail"
  exit [expr {$::failures != 0}]
}

# READING THE LAYOUT
proc read_layout {platform macro_lefs def} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $def
}

# SPECIAL WIRE VIAS
# A via in a special wire is one of the technology's, or else one of the block's own.
proc special_wire_via {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# LAYOUT SETTINGS
# A level's settings, then its variant's where the variant has any (flow/<level>/<variant>.tcl), as
# flow/setup.tcl reads them, at global level. The variant is LAYOUT_VARIANT, which make passes: empty for the
# row product at 900 MHz, 1ghz for its speed grade, col for the column derivative.
set variant [expr {[info exists ::env(LAYOUT_VARIANT)] ? $::env(LAYOUT_VARIANT) : ""}]
proc source_level_settings {level} {
  set folder [file join $::layout_common_dir .. flow $level]
  uplevel #0 [list source [file join $folder settings.tcl]]
  if {$::variant ne "" && [file exists [file join $folder $::variant.tcl]]} {
    uplevel #0 [list source [file join $folder $::variant.tcl]]
  }
}

# HOW TILES ABUT
# The row product's tiles (and its speed grade's) abut west to east in a row, the column derivative's north to
# south in a column (doc/floorplan.rst, "Column derivative").
set tile_stacking [expr {$variant eq "col" ? "column" : "row"}]
