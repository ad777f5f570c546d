source [file join [file dirname [info script]] layout_common.tcl]
set level $::env(HANDOFF_CHECK_LEVEL)
set folder $::env(HANDOFF_CHECK_DIR)
set corners $::env(HANDOFF_CHECK_CORNERS)
set input $::env(HANDOFF_CHECK_INPUT)
set output $::env(HANDOFF_CHECK_OUTPUT)
set work $::env(HANDOFF_CHECK_WORK)
set clock_to_output {}
set_thread_count $::env(HANDOFF_CHECK_THREADS)

proc verdict {} {
  check_verdict "HANDOFF READ BACK" ": $::level"
}

# The clk period is the speed grade's, which make takes from the grade's locked limits (CLK_PERIOD_PS).
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]
    || $::env(CLK_PERIOD_PS) <= 0} {
  fail "CLK_PERIOD_PS, the clk period of the speed grade in ps, is not set to a period"
  verdict
}
set clk_period $::env(CLK_PERIOD_PS)
puts "clk period $clk_period ps"

# ABSTRACT
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $folder/$level.lef} message]} {
  fail "$level.lef cannot be read: $message"
  verdict
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef has no macro $level"
  verdict
}
set signal_pins {}
set supply_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    dict set signal_pins [$term getName] [$term getIoType]
  }
}
set layers {}
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "lef %s.lef: %.3f x %.3f um, %d signal pins, %d supply pins, %d obstructions on %d layers" $level \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
  [dict size $signal_pins] $supply_pins [llength [$master getObstructions]] [dict size $layers]]
if {[dict size $signal_pins] == 0} {
  fail "$level.lef has no signal pin"
}
foreach pin [list $input $output] {
  if {![dict exists $signal_pins $pin]} {
    fail "$level.lef has no pin $pin"
  }
}
if {$failures > 0} {
  verdict
}

# TIMING MODELS
# Each model is read for its own corner, as a top with several corners reads them.
define_corners {*}$corners
foreach corner $corners {
  set file $folder/${level}_$corner.lib
  if {[catch {read_liberty -corner $corner $file} message]} {
    fail "${level}_$corner.lib cannot be read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fail "${level}_$corner.lib has no cell $level in a library ${level}_$corner"
    continue
  }
  set liberty_pins [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
  puts "liberty ${level}_$corner.lib: cell $level, [llength $liberty_pins] pins"
  if {$liberty_pins ne [lsort [dict keys $signal_pins]]} {
    fail "the pins of ${level}_$corner.lib differ from the signal pins of $level.lef"
  }
}
if {$failures > 0} {
  verdict
}

# WRAPPER
# Every signal pin of the block is brought out to a port of the same name.
set buses {}
dict for {pin direction} $signal_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
    dict lappend buses $name $bit
    dict set directions $name $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [string tolower [dict get $directions $name]] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $work/${level}_wrapper.v
set file [open $wrapper w]
puts $file "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level u_view ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {[catch {link_design ${level}_wrapper} message]} {
  fail "the wrapper of $level does not link: $message"
  verdict
}

# PATHS AT EACH CORNER
# The model's clock pin carries the block's own tree, which a propagated clock takes in.
create_clock -name clk -period $clk_period [get_ports clk]
set_input_delay 0 -clock clk [get_ports $input]
set_output_delay 0 -clock clk [get_ports $output]
set_propagated_clock [all_clocks]
foreach corner $corners {
  set path [find_timing_paths -corner $corner -from [get_ports $input] -path_delay max]
  if {$path eq ""} {
    fail "no path from $input at $corner"
  } else {
    with_output_to_variable report [list report_checks -corner $corner -from [get_ports $input] -path_delay max]
    if {![regexp {(-?[0-9.]+)\s+\S+\s+library setup time} $report -> setup]} {
      fail "the path from $input at $corner ends in no setup check: $report"
    } else {
      puts [format "path %s: %s to %s, setup %.1f ps against clk" $corner $input \
        [get_full_name [get_property $path endpoint]] [expr {-$setup}]]
    }
  }
  set path [find_timing_paths -corner $corner -to [get_ports $output] -path_delay max]
  if {$path eq ""} {
    fail "no path to $output at $corner"
  } else {
    set arrival [get_property $path arrival]
    dict set clock_to_output $corner $arrival
    puts [format "path %s: clk to %s, %.1f ps" $corner $output $arrival]
  }
}

# Each model holds its own corner's delays, so clock to output shortens from each corner to the next.
set previous ""
foreach corner $corners {
  if {$previous ne "" && [dict exists $clock_to_output $previous] && [dict exists $clock_to_output $corner]
      && [dict get $clock_to_output $corner] >= [dict get $clock_to_output $previous]} {
    fail "clock to $output is no shorter at $corner than at $previous"
  }
  set previous $corner
}
verdict
