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
