# FLAVOURS
proc vt_flavour_tag {flavour} {
  return [dict get {SLVT SL LVT L RVT R} $flavour]
}

proc vt_flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return ""
}

proc vt_count {} {
  set count [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set flavour [vt_flavour_of [$master getName]]
    if {$flavour ne ""} {
      dict incr count $flavour
    }
  }
  return $count
}

# LOOP CELLS
# The combinational cells that lie both in the fan-out of the loop registers' outputs and in the fan-in of
# their data inputs, and the loop registers themselves.
proc vt_loop_cells {patterns} {
  set registers [get_cells $patterns]
  if {[llength $registers] == 0} {
    error "vt policy: no loop register matches $patterns"
  }
  set data_pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
  set output_pins [get_pins -of_objects $registers -filter "direction == output"]
  set fan_in {}
  foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    dict set fan_in [get_full_name $cell] 1
  }
  set loop [dict create]
  foreach cell [get_fanout -from $output_pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $fan_in $name] && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      dict set loop $name 1
    }
  }
  foreach register $registers {
    dict set loop [get_full_name $register] 1
  }
  return [dict keys $loop]
}

# POLICY
# A loop of registers that must close in one cycle, such as the ALU's result register through its operand
# mux and adder back into a result register, gains nothing from useful skew, which cancels around a loop, and
# a pipeline stage would change a cycle count. It closes by threshold voltage and sizing alone, so its cells
# are taken to one flavour before timing-driven placement. Every other cell keeps the flavour that synthesis
# gave it, and later repair changes flavours by slack only.
proc apply_vt_loop_policy {patterns flavour} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tag [vt_flavour_tag $flavour]
  set before [vt_count]
  set swapped 0
  set kept 0
  set cells [vt_loop_cells $patterns]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "vt policy: no instance $name in the database"
    }
    set master [[$inst getMaster] getName]
    if {[vt_flavour_of $master] eq ""} {
      error "vt policy: $name is a $master, which has no threshold flavour"
    }
    set target [regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$tag]
    if {$target eq $master} {
      incr kept
      continue
    }
    set new [$db findMaster $target]
    if {$new eq "NULL"} {
      error "vt policy: no master $target for $name"
    }
    $inst swapMaster $new
    incr swapped
  }
  puts "vt policy: [llength $cells] cells in the loop of $patterns, $swapped taken to $flavour, $kept already $flavour"
  puts "vt policy: cells by flavour before [dict get $before RVT] RVT, [dict get $before LVT] LVT, [dict get $before SLVT] SLVT"
  set after [vt_count]
  puts "vt policy: cells by flavour after [dict get $after RVT] RVT, [dict get $after LVT] LVT, [dict get $after SLVT] SLVT"
}

# REPORT
# The loop's worst setup path at a corner (SS unless named), and the cells by flavour, for the stage's record.
proc report_vt_loop {label {corner ""}} {
  set registers [get_cells $::vt_loop_registers]
  set data_pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
  set output_pins [get_pins -of_objects $registers -filter "direction == output"]
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set path [find_timing_paths -from $output_pins -to $data_pins -path_delay max {*}$corner_args]
  if {[llength $path] != 1} {
    error "vt policy: no timed path through the loop of $::vt_loop_registers"
  }
  set slack [format %.1f [get_property $path slack]]
  set from [get_full_name [get_property [get_property $path startpoint] instance]]
  set to [get_full_name [get_property [get_property $path endpoint] instance]]
  set count [vt_count]
  set total [expr {[dict get $count RVT] + [dict get $count LVT] + [dict get $count SLVT]}]
  puts "vt policy: $label: loop setup slack $slack ps[expr {$corner eq "" ? "" : " at $corner"}], $from to $to"
  puts [format "vt policy: %s: cells by flavour %d RVT, %d LVT, %d SLVT (%.1f%% SLVT)" $label \
    [dict get $count RVT] [dict get $count LVT] [dict get $count SLVT] [expr {100.0 * [dict get $count SLVT] / $total}]]
  with_output_to_variable text [list report_checks -from $output_pins -to $data_pins -path_delay max {*}$corner_args \
    -fields {fanout capacitance slew} -digits 1]
  set file [open $::out/vt_loop_[string map {" " _} $label].rpt w]
  puts $file $text
  close $file
}
